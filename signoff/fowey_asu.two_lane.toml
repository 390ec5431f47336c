# Fowey-ASU sign-off configuration of the two-lane layouts: the outputs that two lanes leave constant

[[allow]]
what = "constant_output"
names = [
  "res_data[64]", "res_data[65]", "res_data[66]", "res_data[67]", "res_data[68]", "res_data[69]",
  "res_data[70]", "res_data[71]", "res_data[72]", "res_data[73]", "res_data[74]", "res_data[75]",
  "res_data[76]", "res_data[77]", "res_data[78]", "res_data[79]", "res_data[80]", "res_data[81]",
  "res_data[82]", "res_data[83]", "res_data[84]", "res_data[85]", "res_data[86]", "res_data[87]",
  "res_data[88]", "res_data[89]", "res_data[90]", "res_data[91]", "res_data[92]", "res_data[93]",
  "res_data[94]", "res_data[95]", "res_data[96]", "res_data[97]", "res_data[98]", "res_data[99]",
  "res_data[100]", "res_data[101]", "res_data[102]", "res_data[103]", "res_data[104]", "res_data[105]",
  "res_data[106]", "res_data[107]", "res_data[108]", "res_data[109]", "res_data[110]", "res_data[111]",
  "res_data[112]", "res_data[113]", "res_data[114]", "res_data[115]", "res_data[116]", "res_data[117]",
  "res_data[118]", "res_data[119]", "res_data[120]", "res_data[121]", "res_data[122]", "res_data[123]",
  "res_data[124]", "res_data[125]", "res_data[126]", "res_data[127]", "res_mask[2]", "res_mask[3]",
  "res_first[2]", "res_first[3]",
]
reason = "result words and flags above LANES, which are always 0 at two lanes"
