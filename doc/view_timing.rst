======  =============  =====  ==========  =================  =========  =================
Corner  Ports          Timed  Setup (ps)  Worst setup        Hold (ps)  Worst hold
======  =============  =====  ==========  =================  =========  =================
SS      ``desc_*``     96     -2.8        ``desc_ready``     -2.3       ``desc_data[6]``
SS      ``pw_*``       266    -2.7        ``pw_ready``       -2.2       ``pw_data[64]``
SS      ``res_*``      71     -2.8        ``res_valid``      -2.2       ``res_ready``
SS      ``cr_*``       10     -2.8        ``cr_ready``       -2.3       ``cr_data[7]``
SS      ``apb_*``      61     -0.9        ``apb_prdata[9]``  -0.5       ``apb_pwdata[9]``
SS      ``scan_in``    16     +1.7        ``scan_in[0]``     -2.2       ``scan_in[0]``
SS      ``scan_out``   0      not timed                      not timed
SS      ``rst_n``      1      +0.5        ``rst_n``          not timed
SS      ``presetn``    1      +0.1        ``presetn``        not timed
SS      ``test_mode``  0      not timed                      not timed
SS      ``scan_en``    0      not timed                      not timed
FF      ``desc_*``     96     -2.1        ``desc_ready``     -1.8       ``desc_data[22]``
FF      ``pw_*``       266    -2.2        ``pw_ready``       -1.7       ``pw_data[9]``
FF      ``res_*``      71     -2.0        ``res_data[0]``    -1.8       ``res_ready``
FF      ``cr_*``       10     -2.0        ``cr_ready``       -1.8       ``cr_data[7]``
FF      ``apb_*``      61     -0.6        ``apb_prdata[1]``  -0.4       ``apb_paddr[2]``
FF      ``scan_in``    16     +1.3        ``scan_in[0]``     -1.6       ``scan_in[0]``
FF      ``scan_out``   0      not timed                      not timed
FF      ``rst_n``      1      +1.6        ``rst_n``          not timed
FF      ``presetn``    1      -0.1        ``presetn``        not timed
FF      ``test_mode``  0      not timed                      not timed
FF      ``scan_en``    0      not timed                      not timed
======  =============  =====  ==========  =================  =========  =================
