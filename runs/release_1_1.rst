Release 1.1
===========

Release 1.1 changes no RTL, no timing target and no constraint. It takes most of release 1.0.1's hold buffers out of the layout at their cause, the order of the scan chains and the clock of the SRAMs, and with them part of the cell area and power.
The testbench and the test cases are those that the sign-off lock holds, and the pending list moved to ``tb/pending``.

Measurements on release 1.0.1
-----------------------------

The figures of this section come from release 1.0.1's layout (the fifteenth run's build of ``375075a``) and its sign-off results, with the scripts of ``make power-classes``, ``make si-hold`` and ``make hold-compare``.

Power by class
~~~~~~~~~~~~~~

Sign-off's power figure is the TT power of the functional workload.
``power/instances.tsv`` holds each instance's internal, switching and leakage power, and sign-off adds the limits' ``power.macro_mw`` to each SRAM (2.5 mW for each ``fakeram_256x64``, 4.0 mW for each ``fakeram_256x128``), which that table leaves out.
The classes come from the cell census roles, with each hold buffer under the endpoint class it protects at FF.

.. Tables as printed by scripts/power_classes.py.

===================================  =======  =============  =====  ==============  =====  ============  =====  ==========  =====
Class                                Cells    Internal (mW)  %      Switching (mW)  %      Leakage (mW)  %      Total (mW)  %    
===================================  =======  =============  =====  ==============  =====  ============  =====  ==========  =====
Clock network                        749      0.960          3.2    2.227           24.1   0.0038        0.4    3.191       5.5  
Clock gates                          215      0.118          0.4    0.016           0.2    0.0006        0.1    0.135       0.2  
Registers                            13,098   8.310          27.8   1.300           14.1   0.0380        4.1    9.648       16.6 
Hold buffers, scan SI                8,110    0.066          0.2    0.045           0.5    0.0024        0.3    0.114       0.2  
Hold buffers, SRAM inputs            698      0.022          0.1    0.069           0.8    0.0003        0.0    0.092       0.2  
Hold buffers, input port paths       997      0.126          0.4    0.086           0.9    0.0003        0.0    0.212       0.4  
Hold buffers, register to register   156      0.005          0.0    0.004           0.0    0.0000        0.0    0.009       0.0  
Hold buffers, output ports           0        0.000          0.0    0.000           0.0    0.0000        0.0    0.000       0.0  
Hold buffers, untimed                0        0.000          0.0    0.000           0.0    0.0000        0.0    0.000       0.0  
Scan enable tree and scan-out gates  892      0.000          0.0    0.000           0.0    0.0020        0.2    0.002       0.0  
SI copy buffers of clones            113      0.018          0.1    0.022           0.2    0.0002        0.0    0.041       0.1  
Other logic                          44,498   4.039          13.5   5.296           57.3   0.1144        12.2   9.449       16.3 
SRAM macros                          6        16.186         54.2   0.178           1.9    0.7734        82.7   17.137      29.5 
SRAM power.macro_mw                  6        0.000          0.0    0.000           0.0    0.0000        0.0    18.000      31.0 
Taps and fill                        335,484  0.000          0.0    0.000           0.0    0.0000        0.0    0.000       0.0  
Total                                405,016  29.850         100.0  9.245           100.0  0.9353        100.0  58.030      100.0
===================================  =======  =============  =====  ==============  =====  ============  =====  ==========  =====

=================  =======  ============  ====
Threshold voltage  Cells    Leakage (mW)  %   
=================  =======  ============  ====
LVT (_L)           381,822  0.0809        8.6 
SLVT (_SL)         23,188   0.0811        8.7 
SRAM macros        6        0.7734        82.7
Other cells        0        0.0000        0.0 
=================  =======  ============  ====

The hold buffers drew 0.43 mW of the 58.03 mW, and the scan SI buffers 0.11 mW, so most of the power at stake is the SRAMs' (35.1 mW) and the registers' clock pins, not the buffers.
Leakage is 1.6% of the total at TT, and 83% of it is the SRAMs'. The standard cells leak 0.16 mW, half of it in the SLVT cells (10.7% of the cells), so returning every SLVT cell to LVT could save at most about 0.08 mW (0.14%) and would cost setup on the paths that needed SLVT.
The leakage step was therefore not taken.

Scan SI hold at FF
~~~~~~~~~~~~~~~~~~

Each SI pin's worst hold path at FF (functional mode, one corner loaded, the flow's extraction) is split into the launch clock arrival (early), the capture clock arrival (late), the reconvergence credit, the clock-to-QN, the hold buffers, the rest of the data path, the SI hold time of the Liberty and the 8 ps uncertainty.
A hop is classed by where the two flops hang on the tree: on the same leaf net, on sibling leaves of one parent net, under the same clock gate, or on other branches.

The first table gives each component by hop class (ps), as ``make si-hold`` prints it, the second the buffers by hop class, the third by which clock comes first, and the last the SI hold time that the timer took from the FF Liberty.

===============================  ===============================  =====  =====  =====  =====  =====
Component                        Hop class                        Pins   Mean   5%     50%    95%  
===============================  ===============================  =====  =====  =====  =====  =====
Launch clock (early)             Same leaf net                    4,569  114.7  109.5  115.5  124.6
Launch clock (early)             Sibling leaves, same parent net  833    113.0  105.7  114.3  122.8
Launch clock (early)             Same clock gate, other parent    375    117.1  110.2  117.1  129.9
Launch clock (early)             Other gate or branch             7,291  115.8  109.9  115.4  125.1
Capture clock (late)             Same leaf net                    4,569  135.6  129.5  136.6  147.4
Capture clock (late)             Sibling leaves, same parent net  833    133.3  126.0  135.0  144.3
Capture clock (late)             Same clock gate, other parent    375    137.1  129.7  137.4  147.2
Capture clock (late)             Other gate or branch             7,291  137.6  130.5  137.4  148.6
Capture clock (late)             From an input port               16     140.5  123.4  143.5  150.4
CRPR credit                      Same leaf net                    4,569  20.4   18.8   20.0   23.4 
CRPR credit                      Sibling leaves, same parent net  833    15.6   14.3   15.2   18.0 
CRPR credit                      Same clock gate, other parent    375    12.3   3.8    12.9   16.1 
CRPR credit                      Other gate or branch             7,291  7.9    3.8    8.3    14.0 
CRPR credit                      From an input port               16     0.0    0.0    0.0    0.0  
Capture less launch, after CRPR  Same leaf net                    4,569  0.5    -0.2   0.5    1.3  
Capture less launch, after CRPR  Sibling leaves, same parent net  833    4.7    2.2    4.7    7.3  
Capture less launch, after CRPR  Same clock gate, other parent    375    7.6    2.2    7.7    13.4 
Capture less launch, after CRPR  Other gate or branch             7,291  13.9   6.7    13.5   22.5 
Clock to QN                      Same leaf net                    4,569  36.0   30.5   34.2   48.4 
Clock to QN                      Sibling leaves, same parent net  833    36.4   30.8   34.7   49.4 
Clock to QN                      Same clock gate, other parent    375    37.8   30.6   36.9   49.7 
Clock to QN                      Other gate or branch             7,291  33.7   29.7   32.8   41.4 
Hold buffer delay                Same leaf net                    4,569  0.0    0.0    0.0    0.0  
Hold buffer delay                Sibling leaves, same parent net  833    0.5    0.0    0.0    0.0  
Hold buffer delay                Same clock gate, other parent    375    2.4    0.0    0.0    14.1 
Hold buffer delay                Other gate or branch             7,291  15.4   0.0    13.9   29.6 
Hold buffer delay                From an input port               16     22.8   0.0    25.0   40.4 
Rest of data path                Same leaf net                    4,569  0.5    0.1    0.2    0.7  
Rest of data path                Sibling leaves, same parent net  833    2.2    0.1    0.2    23.9 
Rest of data path                Same clock gate, other parent    375    9.4    0.1    0.3    38.4 
Rest of data path                Other gate or branch             7,291  0.5    0.1    0.2    0.6  
Rest of data path                From an input port               16     51.5   31.2   50.1   81.3 
SI hold time                     Same leaf net                    4,569  6.3    3.8    6.6    7.4  
SI hold time                     Sibling leaves, same parent net  833    6.6    5.0    6.6    7.5  
SI hold time                     Same clock gate, other parent    375    6.6    4.0    6.6    8.7  
SI hold time                     Other gate or branch             7,291  6.7    3.8    7.0    8.1  
SI hold time                     From an input port               16     4.6    -1.0   6.9    8.0  
Hold uncertainty                 Same leaf net                    4,569  8.0    8.0    8.0    8.0  
Hold uncertainty                 Sibling leaves, same parent net  833    8.0    8.0    8.0    8.0  
Hold uncertainty                 Same clock gate, other parent    375    8.0    8.0    8.0    8.0  
Hold uncertainty                 Other gate or branch             7,291  8.0    8.0    8.0    8.0  
Hold uncertainty                 From an input port               16     8.0    8.0    8.0    8.0  
Slack                            Same leaf net                    4,569  21.7   15.4   19.8   35.2 
Slack                            Sibling leaves, same parent net  833    19.8   11.7   16.8   42.2 
Slack                            Same clock gate, other parent    375    27.5   12.5   20.0   62.7 
Slack                            Other gate or branch             7,291  21.0   13.6   20.5   30.2 
Slack                            From an input port               16     39.3   26.6   36.0   71.2 
Slack without hold buffers       Same leaf net                    4,569  21.7   15.4   19.8   35.2 
Slack without hold buffers       Sibling leaves, same parent net  833    19.3   10.7   16.3   42.2 
Slack without hold buffers       Same clock gate, other parent    375    25.0   6.5    16.9   62.7 
Slack without hold buffers       Other gate or branch             7,291  5.6    -4.0   4.5    19.2 
Slack without hold buffers       From an input port               16     16.6   -7.6   10.8   52.4 
===============================  ===============================  =====  =====  =====  =====  =====

===============================  =====  =====  ============  =============  =============  =======  ===============  ============  =============  ===============
Hop class                        Pins   Share  Launch first  Capture first  Pins buffered  Buffers  Buffers per pin  Buffer share  Short without  Mean short (ps)
===============================  =====  =====  ============  =============  =============  =======  ===============  ============  =============  ===============
Same leaf net                    4,569  34.9%  4,112         457            1              2        0.00             0.0%          0                             
Sibling leaves, same parent net  833    6.4%   829           4              33             33       0.04             0.4%          0                             
Same clock gate, other parent    375    2.9%   364           11             63             68       0.18             0.8%          2              -0.6           
Other gate or branch             7,291  55.7%  7,245         46             6,146          8,011    1.10             98.5%         1,332          -3.5           
From an input port               16     0.1%   0             0              13             18       1.12             0.2%          4              -6.1           
===============================  =====  =====  ============  =============  =============  =======  ===============  ============  =============  ===============

===============================  ===========  =====  ==============  =============  =================  ==================  =======
Hop class                        First clock  Pins   Skew mean (ps)  Short without  Shortfall 5% (ps)  Shortfall 50% (ps)  Buffers
===============================  ===========  =====  ==============  =============  =================  ==================  =======
Same leaf net                    launch       4,112  +0.6            0              +15.4              +19.6               2      
Same leaf net                    capture      457    -0.4            0              +16.5              +21.5               0      
Sibling leaves, same parent net  launch       829    +4.8            0              +10.7              +16.3               33     
Sibling leaves, same parent net  capture      4      -1.1            0              +18.7              +19.0               0      
Same clock gate, other parent    launch       364    +8.0            2              +6.5               +16.7               68     
Same clock gate, other parent    capture      11     -5.8            0              +44.6              +63.9               0      
Other gate or branch             launch       7,245  +14.0           1,332          -4.0               +4.4                8,011  
Other gate or branch             capture      46     -2.0            0              +21.9              +31.3               0      
===============================  ===========  =====  ==============  =============  =================  ==================  =======

==================  ======  ========  =========  ========
Cell                Pins    Min (ps)  Mean (ps)  Max (ps)
==================  ======  ========  =========  ========
SDFHx1_ASAP7_75t_L  11,964  -2.01     6.62       10.38   
SDFHx2_ASAP7_75t_L  795     3.37      6.55       7.74    
SDFHx3_ASAP7_75t_L  140     2.32      7.03       9.34    
SDFHx4_ASAP7_75t_L  185     -0.73     3.87       5.60    
==================  ======  ========  =========  ========

On one leaf net the two flops share the whole clock path, the reconvergence credit removes its derates (20 ps), and the clock-to-QN of about 34 ps covers the SI hold time (6.6 ps mean), the uncertainty and what is left of the skew.
The chains cut by location before the tree hopped between branches on 7,291 of the 13,084 SI pins, where the credit falls to 8 ps and the capture clock came 13.9 ps after the launch clock on average, and those hops carried 8,011 of the 8,110 SI hold buffers.
The scan flop variants' SI hold times at the slews seen are alike (SDFHx1 6.6 ps, SDFHx2 6.6 ps, SDFHx3 7.0 ps, SDFHx4 3.9 ps on average), so the choice of variant is no lever.

The flow's hold slack against sign-off's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow times the routed layout with its own extraction and both corners loaded, sign-off with its own extraction and one corner a session.
The tables give sign-off's hold slack less the flow's for every endpoint, by class.

At FF (functional mode):

====================  =========  =========  ========  =======  =======  ========  =============  =================
Class                 Endpoints  Mean (ps)  Min (ps)  1% (ps)  5% (ps)  Max (ps)  Flow min (ps)  Sign-off min (ps)
====================  =========  =========  ========  =======  =======  ========  =============  =================
Scan SI               13,084     -0.61      -6.71     -2.51    -1.57    +4.27     +7.5           +6.8             
SRAM inputs           572        +0.15      -4.11     -3.43    -2.68    +13.09    +11.8          +10.6            
Input port start      950        -1.85      -5.85     -4.70    -4.04    +5.95     +12.9          +13.0            
Register to register  12,063     -0.63      -6.24     -4.12    -2.97    +14.20    +12.3          +12.5            
Output ports          107        +12.19     +7.09     +7.23    +7.54    +20.26    +21.1          +35.3            
Clock-gate enables    215        -1.62      -4.45     -2.87    -2.62    +1.79     +54.4          +54.1            
Scan enable pins      0                                                                                           
Other                 0                                                                                           
All                   26,991     -0.61      -6.71     -3.87    -2.61    +20.26    +7.5           +6.8             
====================  =========  =========  ========  =======  =======  ========  =============  =================

At SS (functional mode):

====================  =========  =========  ========  =======  =======  ========  =============  =================
Class                 Endpoints  Mean (ps)  Min (ps)  1% (ps)  5% (ps)  Max (ps)  Flow min (ps)  Sign-off min (ps)
====================  =========  =========  ========  =======  =======  ========  =============  =================
Scan SI               13,084     -1.20      -11.37    -4.35    -2.92    +4.45     +10.5          +11.9            
SRAM inputs           572        -0.26      -8.16     -6.65    -5.53    +25.98    +60.5          +58.3            
Input port start      952        -4.81      -10.67    -9.05    -7.80    +7.11     +35.5          +34.2            
Register to register  12,061     -1.28      -12.39    -7.67    -5.34    +26.35    +27.5          +28.1            
Output ports          107        +22.09     +13.57    +13.91   +14.58   +35.11    +50.5          +76.0            
Clock-gate enables    215        -3.60      -8.65     -6.64    -5.47    +2.99     +106.7         +105.3           
Scan enable pins      0                                                                                           
Other                 0                                                                                           
All                   26,991     -1.27      -12.39    -7.30    -4.99    +35.11    +10.5          +11.9            
====================  =========  =========  ========  =======  =======  ========  =============  =================

Sign-off's minimum hold is that of one endpoint at each corner, while the tables hold every endpoint, and at FF the two minima differ by 0.7 ps where single endpoints differ by up to 6.7 ps.
Output ports read at least 6 ps better at sign-off; the cause was not looked into, since they carry no hold buffer.

Changes
-------

Scan chains in clock tree order
  The chains are still cut by location after global placement, which placement and its repairs need, and they are stitched again in the clock tree stage once the tree is built.
  The walk takes, below every clock net, the branch with the latest mean arrival at FF first, and within a leaf the nearest flop next, and the order is cut into the same 15 ``clk`` chains and one ``pclk`` chain of 847 to 848 and 170 flops (*Implementation flow*, Clock tree).
  A register whose clones share its SI through a copy buffer takes two loads from the register before it, so the restitch moves such a register along the chain where its predecessor would go over 24 loads (none on this layout).
  The scan shift check and its planted fault take the final order from ``build/flow/scan_chains.txt``.

SRAM clocks fed two levels higher
  Each SRAM's clock buffer, a copy of the nearest register leaf's buffer, is fed from the net two buffers above that leaf's own feed (``macro_clock_lift``), so the macros are clocked ahead of their registers.
  This is a change of the clock structure, which *Fowey-ASU specification* (Clocks and resets) and *Design review* (S3) now describe.

Hold margins
  The routed ECO repairs hold to 7 ps at FF and 14 ps at SS, the largest differences between sign-off's hold slack and the flow's on release 1.0.1's final layout and on this one (6.7 and 6.9 ps at FF, 12.4 and 13.1 ps at SS), where it repaired to 8 ps at both.
  The tree stage and the repair on global routes keep 5 ps, since trials with 0 and 8 ps at both left about as many hold buffers in the final layout.

Leakage
  Not changed, for the reason given under *Power by class*.

Trials
------

Every trial below ran the whole flow from the synthesized netlist with 8 threads, and its figures are the flow's own at the routed ECO with the cell census on its final database.
The flow is deterministic, so each trial repeats from its commit and settings.

The SRAM clock feed, with the chains in tree order (``d614fec`` with ``macro_clock_lift`` 0, the leaf's own feed, then 1 and 2 as in ``8022b54``).
The SRAM setup and read figures are the worst paths into and out of the six macros at SS, from the flow's timing of the final database.

==============================  ==============  ==============  ==============
Figure                          Leaf's feed     One level up    Two levels up
==============================  ==============  ==============  ==============
Hold buffers                    2,611           2,201           1,967
on SRAM inputs (pins)           872 (567)       404 (396)       114 (114)
on input port paths (pins)      1,100 (771)     1,273 (947)     1,297 (969)
on scan SI pins (pins)          125 (110)       135 (120)       65 (54)
on register paths (pins)        514 (448)       389 (368)       491 (411)
SRAM input setup at SS          +53.1 ps        +96.9 ps        +75.0 ps
SRAM read path setup at SS      +622.5 ps       +653.2 ps       +676.3 ps
SRAM input hold at FF           +10.5 ps        +19.0 ps        +20.8 ps
Setup at SS                     +53.1 ps        +69.4 ps        +63.5 ps
Hold at FF                      +10.5 ps        +10.3 ps        +8.9 ps
Cell area (flow, taps counted)  10,437 um2      10,427 um2      10,385 um2
==============================  ==============  ==============  ==============

These three ran with the routed ECO at 8 ps.
A hold buffer counts under the worst path through the pin it protects, so with the macros clocked earlier some SRAM input pins count under their paths from the input ports, and the sum of the two classes fell from 1,972 to 1,411.
The input setup at SS did not fall with the earlier clock but rose from +53.1 to +75.0 ps, because the hold buffers left those paths too.
Two levels up was taken: the inputs keep 114 buffers, and the input setup at SS keeps 25 ps above the 50 ps repair margin.

The hold margins of the tree stage and of the repair on global routes, with the routed ECO at 7 ps (``8ba1830``, with ``hold_margin`` and ``route_hold_margin`` set as shown).

============================  ==========  ==========  ==========
Tree and global-route margin  0 ps        5 ps        8 ps
============================  ==========  ==========  ==========
Hold buffers                  2,015       1,967       1,990
Setup at SS                   +63.7 ps    +63.5 ps    +56.8 ps
Hold at FF                    +9.8 ps     +8.9 ps     +10.4 ps
Cell area (flow)              10,389 um2  10,385 um2  10,388 um2
============================  ==========  ==========  ==========

The tree stage ended with hold at FF near 2 ps in all three, whatever its margin (the cause was not traced), and with 5 ps the repair on global routes added 1,140 of the 1,967 hold buffers.

Power, on the release layout (its final DEF's hash begins 0777fc0d), whose power was 58.0296 mW.

* Recovering power after the tree's setup repair (``repair_timing -recover_power 100`` with the 50 ps setup margin) resized 24 cells, so its power was not measured.
* Barring SDFHx4 from repair, whose clock pin takes 0.84 fJ an edge at TT against 0.52 fJ for SDFHx1 to SDFHx3, gave 58.011 mW: the registers drew 0.20 mW less, but the clock tree of the new placement came out with 885 buffers instead of 743 and drew 0.14 mW more.
  That layout failed two own checks, the lane stage balance (66.9 ps, with the output FIFO stage at +140.7 ps) and the flop fan-out (three registers at 25 loads), and it was not taken.
  Two of those registers took two loads from the restitched chain where their clones share their SI through a copy buffer, which the restitch now avoids; the third took a load from the tree stage's setup repair.

Results
-------

The figures of this section come from the sixteenth sign-off run's layout (commit ``62b6eec``, final DEF ``0777fc0d287d...``), against release 1.0.1's (the fifteenth run's, ``375075a``).

================================  ===============  ===============
Figure                            Release 1.0.1    Release 1.1
================================  ===============  ===============
Hold buffers                      9,961            1,967
on scan SI pins                   8,110            65
on SRAM inputs                    698              114
on input port paths               997              1,297
on register paths                 156              491
Logic cells after layout          69,526           61,392
Cell area (sign-off)              10,778 um2       10,272 um2
Power (sign-off, TT)              58.0304 mW       58.0296 mW
Setup at SS                       +67.6 ps         +68.2 ps
Setup at FF                       +256.2 ps        +258.1 ps
Hold at FF                        +6.8 ps          +8.6 ps
Hold at TT                        +10.3 ps         +15.6 ps
Hold at SS                        +11.9 ps         +28.3 ps
Lane stage balance                51.9 ps          24.9 ps
Worst slew                        300.6 ps         318.7 ps
Static drop (VSS / VDD)           1.66% / 1.24%    1.67% / 1.24%
Wire length                       469,375 um       476,920 um
Die area                          33,709 um2       33,709 um2
================================  ===============  ===============

The hold buffer classes follow the cell census, which charges a chain of hold buffers to the worst path through the pin that it protects.
On the SRAM inputs and the input port paths together the count fell from 1,695 to 1,411, and the input port class grew because SRAM input pins that the parent writes reach straight from the ports now count under it.

Cells by role, from ``make cell-census`` on each layout:

===================================================================  ===========  ==========  =========  ========
Role                                                                 1.0.1 cells  1.0.1 um2   1.1 cells  1.1 um2
===================================================================  ===========  ==========  =========  ========
Synthesized logic, cell as synthesized                               46,636       8,384.8     47,238     8,448.9
Synthesized logic, resized or Vt-swapped                             8,269        1,201.7     7,698      1,147.9
Setup repair buffers (rebuffer, split)                               1,585        121.1       1,400      105.5
Slew and load repair buffers (load_slew, max_cap, max_length, wire)  517          56.6        531        56.6
Tie cells added by repair                                            86           3.8         86         3.8
Hold buffers (hold)                                                  9,961        634.0       1,967      133.4
Clock tree buffers and inverters (clkbuf, clkinv, clkload)           743          156.4       743        156.4
SRAM clock leaf copies (_clock)                                      6            1.0         6          1.0
Port buffers (input, output)                                         515          36.3        515        36.0
Register clones (_clone)                                             203          80.1        203        79.7
SI copy buffers of clones (_scan_copy)                               113          11.5        113        11.5
``scan_en`` tree (scan_en_tree)                                          876          89.4        876        89.4
Scan-out gates (scan_out_gate)                                       16           1.4         16         1.5
SRAM macros                                                          6            5,617.9     6          5,617.9
Taps and end caps                                                    3,896        113.6       3,896      113.6
Fillers and decaps                                                   331,588      9,395.9     348,537    9,902.4
Anything else                                                        0            0.0         0          0.0
===================================================================  ===========  ==========  =========  ========

Power by class on release 1.1's layout, as ``make power-classes`` prints it:

===================================  =======  =============  =====  ==============  =====  ============  =====  ==========  =====
Class                                Cells    Internal (mW)  %      Switching (mW)  %      Leakage (mW)  %      Total (mW)  %    
===================================  =======  =============  =====  ==============  =====  ============  =====  ==========  =====
Clock network                        749      0.963          3.2    2.233           24.2   0.0038        0.4    3.200       5.5  
Clock gates                          215      0.119          0.4    0.016           0.2    0.0006        0.1    0.136       0.2  
Registers                            13,098   8.369          28.0   1.332           14.4   0.0383        4.2    9.740       16.8 
Hold buffers, scan SI                65       0.000          0.0    0.000           0.0    0.0000        0.0    0.001       0.0  
Hold buffers, SRAM inputs            114      0.003          0.0    0.017           0.2    0.0000        0.0    0.020       0.0  
Hold buffers, input port paths       1,297    0.155          0.5    0.109           1.2    0.0003        0.0    0.265       0.5  
Hold buffers, register to register   491      0.011          0.0    0.008           0.1    0.0002        0.0    0.019       0.0  
Hold buffers, output ports           0        0.000          0.0    0.000           0.0    0.0000        0.0    0.000       0.0  
Hold buffers, untimed                0        0.000          0.0    0.000           0.0    0.0000        0.0    0.000       0.0  
Scan enable tree and scan-out gates  892      0.000          0.0    0.000           0.0    0.0020        0.2    0.002       0.0  
SI copy buffers of clones            113      0.021          0.1    0.027           0.3    0.0002        0.0    0.049       0.1  
Other logic                          44,358   4.032          13.5   5.321           57.5   0.1044        11.3   9.458       16.3 
SRAM macros                          6        16.186         54.2   0.182           2.0    0.7734        83.8   17.141      29.5 
SRAM power.macro_mw                  6        0.000          0.0    0.000           0.0    0.0000        0.0    18.000      31.0 
Taps and fill                        352,433  0.000          0.0    0.000           0.0    0.0000        0.0    0.000       0.0  
Total                                413,831  29.860         100.0  9.247           100.0  0.9233        100.0  58.030      100.0
===================================  =======  =============  =====  ==============  =====  ============  =====  ==========  =====

=================  =======  ============  ====
Threshold voltage  Cells    Leakage (mW)  %   
=================  =======  ============  ====
LVT (_L)           389,911  0.0797        8.6 
SLVT (_SL)         23,914   0.0703        7.6 
SRAM macros        6        0.7734        83.8
Other cells        0        0.0000        0.0 
=================  =======  ============  ====

Power did not fall in step with the hold buffers.
The SI hold buffers of release 1.0.1 drew 0.11 mW, and in release 1.1 each register's output drives the next SI pin's wire itself, so the registers' switching rose from 1.300 to 1.332 mW and their internal power from 8.310 to 8.369 mW.
The input port hold buffers drew 0.05 mW more.
The total is 0.8 uW below release 1.0.1's, which meets the target by a margin far smaller than the clock network's own spread between trial layouts (0.14 mW in the power trial above).

Scan SI hold at FF on release 1.1's layout:

===============================  ======  =====  ============  =============  =============  =======  ===============  ============  =============  ===============
Hop class                        Pins    Share  Launch first  Capture first  Pins buffered  Buffers  Buffers per pin  Buffer share  Short without  Mean short (ps)
===============================  ======  =====  ============  =============  =============  =======  ===============  ============  =============  ===============
Same leaf net                    12,270  93.8%  11,274        996            0              0        0.00             0.0%          0                             
Sibling leaves, same parent net  418     3.2%   404           14             1              1        0.00             1.2%          0                             
Same clock gate, other parent    163     1.2%   143           20             3              3        0.02             3.7%          0                             
Other gate or branch             217     1.7%   215           2              50             61       0.28             75.3%         6              -2.0           
From an input port               16      0.1%   0             0              7              16       1.00             19.8%         3              -7.4           
===============================  ======  =====  ============  =============  =============  =======  ===============  ============  =============  ===============

===============================  ===========  ======  ==============  =============  =================  ==================  =======
Hop class                        First clock  Pins    Skew mean (ps)  Short without  Shortfall 5% (ps)  Shortfall 50% (ps)  Buffers
===============================  ===========  ======  ==============  =============  =================  ==================  =======
Same leaf net                    launch       11,274  +0.5            0              +15.3              +18.8               0      
Same leaf net                    capture      996     -0.3            0              +16.4              +21.1               0      
Sibling leaves, same parent net  launch       404     +4.2            0              +13.5              +24.8               1      
Sibling leaves, same parent net  capture      14      -0.8            0              +19.3              +28.2               0      
Same clock gate, other parent    launch       143     +8.6            0              +20.1              +45.5               3      
Same clock gate, other parent    capture      20      -3.6            0              +39.5              +48.4               0      
Other gate or branch             launch       215     +10.6           6              +4.0               +17.0               61     
Other gate or branch             capture      2       -0.6            0              +25.6              +26.1               0      
===============================  ===========  ======  ==============  =============  =================  ==================  =======

Sign-off's hold slack less the flow's on release 1.1's layout, at FF and at SS (functional mode):

====================  =========  =========  ========  =======  =======  ========  =============  =================
Class                 Endpoints  Mean (ps)  Min (ps)  1% (ps)  5% (ps)  Max (ps)  Flow min (ps)  Sign-off min (ps)
====================  =========  =========  ========  =======  =======  ========  =============  =================
Scan SI               13,084     -0.52      -5.09     -1.67    -1.11    +5.21     +8.9           +8.6             
SRAM inputs           572        +0.18      -4.24     -3.07    -2.40    +12.01    +20.8          +20.2            
Input port start      950        -1.67      -5.35     -4.69    -4.08    +5.16     +11.4          +11.7            
Register to register  12,063     -0.54      -6.90     -4.41    -2.88    +16.79    +13.2          +13.2            
Output ports          107        +11.78     +6.24     +7.12    +7.40    +19.38    +22.3          +36.0            
Clock-gate enables    215        -1.71      -3.83     -3.27    -2.78    +1.58     +54.3          +54.1            
Scan enable pins      0                                                                                           
Other                 0                                                                                           
All                   26,991     -0.52      -6.90     -3.89    -2.46    +19.38    +8.9           +8.6             
====================  =========  =========  ========  =======  =======  ========  =============  =================

====================  =========  =========  ========  =======  =======  ========  =============  =================
Class                 Endpoints  Mean (ps)  Min (ps)  1% (ps)  5% (ps)  Max (ps)  Flow min (ps)  Sign-off min (ps)
====================  =========  =========  ========  =======  =======  ========  =============  =================
Scan SI               13,084     -0.97      -9.40     -3.00    -2.06    +5.42     +28.8          +28.3            
SRAM inputs           572        -0.16      -8.26     -5.91    -4.70    +25.51    +83.4          +87.5            
Input port start      952        -3.76      -9.25     -8.19    -7.41    +7.33     +31.0          +30.9            
Register to register  12,061     -1.15      -13.09    -7.94    -5.34    +28.24    +31.3          +31.2            
Output ports          107        +21.22     +12.11    +13.55   +14.17   +34.32    +51.3          +75.8            
Clock-gate enables    215        -3.61      -7.06     -5.92    -5.38    +3.54     +106.4         +105.1           
Scan enable pins      0                                                                                           
Other                 0                                                                                           
All                   26,991     -1.06      -13.09    -7.15    -4.77    +34.32    +28.8          +28.3            
====================  =========  =========  ========  =======  =======  ========  =============  =================

Runs
----

Sixteenth sign-off run, the record run
  ``make signoff SIGNOFF_ARGS="--record -j 6"`` on a clean checkout of ``62b6eec`` with an empty build folder.
  It ended in ``SIGNOFF PASS`` (29 passed, not applicable: frozen, antenna, rebuilt, levels, record) and every own check passed.
  Its final DEF has the hash of the layout on which the trials, the records and the tables above were taken (``0777fc0d287d...``), and every sign-off figure but the simulation time equals that of the earlier run of the same layout.

  .. code-block:: text

     PASS  faults       4 of 4 items passed, 35 s
     N/A   record       18 figures were written to runs/signoff.csv, not compared
     SIGNOFF PASS fowey_asu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Seventeenth sign-off run, on the release commit
  ``make signoff SIGNOFF_ARGS="-j 6"``, without ``--record``, on a clean checkout of ``af3e4d4`` with an empty build folder.
  It ended in ``SIGNOFF PASS`` with 30 checks passed, ``record`` among them (20 of 20 figures within tolerance of the committed record), and every own check passed.
  It rebuilt the same layout: its final DEF has the sixteenth run's hash.

  .. code-block:: text

     PASS  record       20 of 20 items passed, 0 s
     SIGNOFF PASS fowey_asu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release run
  ``signoff run signoff/fowey_asu.toml --release -j 6 --out build/signoff/release`` on the seventeenth run's build, right after it.
  It ended in ``SIGNOFF PASS`` with 30 checks passed and nothing open, all eight planted faults caught and ``record`` 20 of 20.

  .. code-block:: text

     PASS  faults       8 of 8 items passed, 754 s
     PASS  record       20 of 20 items passed, 0 s
     SIGNOFF PASS fowey_asu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

DRC over the die
----------------

Twelve further runs, ``signoff run signoff/fowey_asu.toml --only drc --seed N -j 4 --out build/signoff/drc_seedN`` for N = 1 to 12 (``make drc-draws``), judged the sixteenth run's layout, about 12 minutes each, the first ones beside the seventeenth and release runs.
Together with the sign-off run's own draw they checked 217 of the 306 windows on the L (70.9%), and no run found a marker outside the rules that stock blocks break.

=========  =======  ===  =======  ==========================  ==============
Run        Windows  New  Covered  Markers beyond stock rules  Stock markers
=========  =======  ===  =======  ==========================  ==============
sign-off   72       72   72       0                           37,325
seed 1     72       44   116      0                           39,112
seed 2     72       29   145      0                           36,954
seed 3     72       19   164      0                           37,413
seed 4     72       10   174      0                           36,916
seed 5     72       10   184      0                           36,716
seed 6     72       11   195      0                           37,951
seed 7     72       5    200      0                           39,178
seed 8     72       3    203      0                           39,024
seed 9     72       5    208      0                           36,986
seed 10    72       3    211      0                           36,930
seed 11    72       3    214      0                           35,847
seed 12    72       3    217      0                           38,429
=========  =======  ===  =======  ==========================  ==============

As on release 1.0.1, 49 of the 89 windows left unchecked lie at least half over an SRAM, against 20 of the 217 checked, and 15 of the 34 windows on the south and north edge rows are among them.
``runs/drc_windows_1_1.txt`` holds the script's output, with the windows that each run drew and those left unchecked.

Not checked
-----------

* The DRC deck has not seen 89 of the L's 306 windows (29%), among them 15 of the 34 on the south and north edge rows.

* The power target is met by 0.8 uW, far inside the 0.14 mW by which the clock network differed between two trial layouts.
* The worst slew is 318.7 ps against the 320 ps limit, on the SE pin of a register clone (``u_scheduler.bypass_mode`` copy 1), fed by the ``scan_en`` tree.
* The clock tree stage's setup repair can add a load to a register output after cloning, and nothing after the placement stage clones again; the fan-out check stops such a layout (seen on the trial with SDFHx4 barred).
* The SRAM clock arrival against the registers' mean was not tabulated; the trials give the slack of the paths into and out of the macros.
* The hold margin trials and the SRAM feed trials are single layouts each, so their differences of a few tens of hold buffers are within what any change of placement moves.
