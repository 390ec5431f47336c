===================================  =======  =============  =====  ==============  =====  ============  =====  ==========  =====
Class                                Cells    Internal (mW)  %      Switching (mW)  %      Leakage (mW)  %      Total (mW)  %    
===================================  =======  =============  =====  ==============  =====  ============  =====  ==========  =====
Clock network                        771      1.035          3.5    2.237           24.2   0.0038        0.4    3.276       5.6  
Clock gates                          215      0.109          0.4    0.016           0.2    0.0006        0.1    0.126       0.2  
Registers                            13,099   8.356          28.0   1.331           14.4   0.0381        4.1    9.725       16.8 
Hold buffers, scan SI                115      0.001          0.0    0.001           0.0    0.0000        0.0    0.002       0.0  
Hold buffers, SRAM inputs            316      0.008          0.0    0.042           0.5    0.0001        0.0    0.050       0.1  
Hold buffers, input port paths       1,123    0.133          0.4    0.095           1.0    0.0003        0.0    0.228       0.4  
Hold buffers, register to register   533      0.021          0.1    0.016           0.2    0.0002        0.0    0.037       0.1  
Hold buffers, output ports           0        0.000          0.0    0.000           0.0    0.0000        0.0    0.000       0.0  
Hold buffers, untimed                0        0.000          0.0    0.000           0.0    0.0000        0.0    0.000       0.0  
Scan enable tree and scan-out gates  896      0.000          0.0    0.000           0.0    0.0020        0.2    0.002       0.0  
SI copy buffers of clones            114      0.021          0.1    0.025           0.3    0.0002        0.0    0.047       0.1  
Other logic                          44,324   4.021          13.5   5.290           57.3   0.1036        11.2   9.414       16.2 
Spare cells, unused                  480      0.000          0.0    0.000           0.0    0.0005        0.1    0.001       0.0  
Spare cells used by the ECO          0        0.000          0.0    0.000           0.0    0.0000        0.0    0.000       0.0  
SRAM macros                          6        16.186         54.1   0.184           2.0    0.7734        83.8   17.143      29.5 
SRAM power.macro_mw                  6        0.000          0.0    0.000           0.0    0.0000        0.0    18.000      31.0 
Taps and fill                        350,420  0.000          0.0    0.000           0.0    0.0000        0.0    0.000       0.0  
Total                                412,412  29.890         100.0  9.237           100.0  0.9229        100.0  58.050      100.0
===================================  =======  =============  =====  ==============  =====  ============  =====  ==========  =====

=================  =======  ============  ====
Threshold voltage  Cells    Leakage (mW)  %   
=================  =======  ============  ====
LVT (_L)           388,202  0.0801        8.7 
SLVT (_SL)         24,204   0.0693        7.5 
SRAM macros        6        0.7734        83.8
Other cells        0        0.0000        0.0 
=================  =======  ============  ====
