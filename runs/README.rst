Runs
====

Each run below decided something about the flow or the design, and has a record of its own.
WNS and TNS are setup figures at SS, and hold is the worst corner's.
Flow runs give the figures of their last stage after extraction, and their cell area from the detailed placer (movable cells).
Sign-off runs give sign-off's own figures, its DRC markers, and its cell area (no fill or taps).

=======================================  =============  ===========  ========  ==========  ========  ============  ==========
Run                                      Stage reached  WNS (ps)     TNS (ps)  Hold (ps)   Overflow  DRC count     Area (um2)
=======================================  =============  ===========  ========  ==========  ========  ============  ==========
``cts_macro_clocks.rst``, before         clock tree     -134.2       -9,540    +1.0 (FF)   not run   not routed    12,864
``cts_macro_clocks.rst``, after          clock tree     -127.0       -10,337   +1.0 (FF)   not run   not routed    12,571
``route_first.rst``                      route          -123.6       -10,530   -0.5 (FF)   0         261 (router)  12,764
``signoff_first.rst``                    sign-off       +24.1        0         -3.7 (FF)   0         66 (M6.W.2)   12,453
``signoff_second.rst``                   sign-off       +27.9        0         +5.8 (FF)   0         64 (M6.W.2)   10,998
``signoff_third.rst``                    sign-off       +25.5        0         +7.4 (FF)   0         69 (M6.W.2)   10,961
``signoff_fourth.rst``                   sign-off       +32.8        0         +7.8 (FF)   0         63 (M6.W.2)   10,916
``route_floor.rst``                      global route   -207.4       -32,425   -14.6 (FF)  0         not routed    10,734
``signoff_fifth.rst``                    sign-off       -47.0        -2,002    +6.0        0         61 (M6.W.2)   10,991
``signoff_sixth.rst``                    sign-off       -45.8        -1,796    +2.0        0         0             10,940
``signoff_seventh.rst``                  sign-off       +40.5        0         +6.5        0         0             10,966
``signoff_eighth.rst``                   sign-off       +42.0        0         +6.1        0         0             11,056
``signoff_ninth.rst``                    sign-off       +19.9        0         +7.2        0         0             10,944
``signoff_tenth.rst``                    sign-off       +65.1        0         +8.4        0         0             11,069
``signoff_thirteenth.rst``, eleventh     sign-off       +72.7        0         +5.5        0         0             10,844
``signoff_thirteenth.rst``, twelfth      sign-off       not kept     not kept  not kept    0         not kept      not kept
``signoff_thirteenth.rst``               sign-off       +71.8        0         +6.3        0         0             10,825
``release_1_0.rst``                      release        +71.8        0         +6.3        0         0             10,825
``release_1_0_1.rst``, fourteenth        sign-off       +67.6        0         +6.8        0         0             10,778
``release_1_0_1.rst``, fifteenth         sign-off       +67.6        0         +6.8        0         0             10,778
``release_1_0_1.rst``, release           release        +67.6        0         +6.8        0         0             10,778
``release_1_1.rst``, sixteenth           sign-off       +68.2        0         +8.6        0         0             10,272
``release_1_1.rst``, seventeenth         sign-off       +68.2        0         +8.6        0         0             10,272
``release_1_1.rst``, release             release        +68.2        0         +8.6        0         0             10,272
``release_1_2.rst``, eighteenth base     sign-off       +62.6        0         +10.6       0         0             10,331
``release_1_2.rst``, eighteenth ECO      sign-off       +41.1        0         +9.4        0         0             10,331
``release_1_2.rst``, nineteenth base     sign-off       +62.6        0         +10.6       0         0             10,331
``release_1_2.rst``, nineteenth ECO      sign-off       +41.1        0         +9.4        0         0             10,331
``release_1_2.rst``, release base/ECO    release        +62.6/+41.1  0         +10.6/+9.4  0         0             10,331
``release_1_3.rst``, t0 (1.1 GHz grade)  route          -4.3         -16       +7.5 (FF)   0         260 (router)  10,611
``release_1_3.rst``, t1 (1.1 GHz grade)  route          +26.9        0         +8.7 (FF)   0         260 (router)  10,565
``release_1_3.rst``, t2 (1.1 GHz grade)  route          +20.3        0         +9.5 (FF)   0         260 (router)  10,579
``release_1_3.rst``, twentieth base/ECO  sign-off       +62.6/+41.1  0         +10.6/+9.4  0         0             10,331
``release_1_3.rst``, twentieth grade     sign-off       +31.1        0         +6.1        0         0             10,451
``release_1_4.rst``, t0 (three lanes)    route          +69.1        0         +8.0 (FF)   0         260 (router)  12,418
``release_1_4.rst``, t1 (three lanes)    placement      -65.9        -6,688    -9.0        not run   not routed    not kept
``release_1_4.rst``, twenty-second       sign-off       +75.3        0         +8.0        0         0             12,293
``release_1_4.rst``, f1 (select copies)  route          +79.1        0         +8.2 (FF)   0         260 (router)  12,515
``release_1_4.rst``, twenty-fourth       sign-off       +86.4        0         +9.3        0         0             12,390
``release_1_5.rst``, p1 (exact lanes)    placement      +17.5        0         -2.3        not run   not routed    not kept
``release_1_5.rst``, p2                  placement      +33.4        0         -4.0        not run   not routed    not kept
``release_1_5.rst``, p3                  placement      +45.7        0         -3.2        not run   not routed    not kept
``release_1_5.rst``, p4                  placement      +21.2        0         +4.6        not run   not routed    not kept
``release_1_5.rst``, first base         sign-off       +52.9        0         +6.3        0         0             11,762
``release_1_5.rst``, twenty-eighth base  sign-off       +66.3        0         +11.0       0         0             11,761
``release_1_5.rst``, twenty-eighth ECO   sign-off       +20.7        0         +9.6        0         3 (M2)        11,761
``release_1_5.rst``, twenty-eighth grade sign-off       +19.0        0         +8.8        0         0             11,918
``release_1_5.rst``, twenty-eighth 3lane sign-off       +76.1        0         +8.6        0         0             14,531
``release_1_5.rst``, twenty-ninth ECO    sign-off       +20.7        0         +9.6        0         0             11,761
``release_1_5.rst``, thirtieth base      sign-off       +66.3        0         +11.0       0         0             11,761
``release_1_5.rst``, thirtieth ECO       sign-off       +20.7        0         +9.6        0         0             11,761
``release_1_5.rst``, thirtieth grade     sign-off       +19.0        0         +8.8        0         0             11,918
``release_1_5.rst``, thirtieth 3lane     sign-off       +76.1        0         +8.6        0         0             14,531
=======================================  =============  ===========  ========  ==========  ========  ============  ==========

``lanes.rst`` records the choice of the lane count from the first synthesis, which reached no layout.
``cloning.rst`` and ``lane_balance.rst`` record the register cloning and the lane stage balance of the sixteenth sign-off run's layout, release 1.1's, for chip integration, and ``notch_markers.rst`` the router's markers at the notch on the layouts of releases 1.0, 1.0.1 and 1.1.
``sram_reset.rst`` records when the SRAMs can be enabled in and after a core reset, and what is known of the cycle-0 differences of the fifth, sixth and eighth sign-off runs.
``release_1_0.rst`` records the release run on the thirteenth run's build, with every planted fault of the own checks.
Release 1.0's commit ``67b5774`` carries the tenth run's record in ``signoff.csv``, so a clean ``make signoff`` of it fails on ``record``; its own record came in ``d17e970``.
``release_1_0_1.rst`` records the record run of release 1.0.1 (fourteenth), the clean run of the release commit without ``--record`` (fifteenth), the release run on that build and the further DRC draws.
``top_trial.rst`` records the top-level routing trial of the abstract.
``release_1_1.rst`` records the measurements on release 1.0.1 that decided release 1.1 (power by class, the scan SI hold paths, the flow's hold slack against sign-off's), the trials of the SRAM clock feed, the hold margins and power, the record run of release 1.1 (sixteenth), the clean run of the release commit without ``--record`` (seventeenth), the release run on that build and the further DRC draws on its layout.
``release_1_3.rst`` records release 1.3, the 1.1 GHz speed grade: the path class tables before any fix and at the end, the trials t0 to t2, the grade's figures beside the 1.2 hand-off's, power by class, the record run (twentieth), the clean run of the release commit (twenty-first) and the release runs of the three configurations. Its generated tables are in ``release_1_3/``, and ``drc_windows_1_2_handoff.txt`` holds the further DRC draws on the 1.2 hand-off's layout.
``release_1_4.rst`` records release 1.4, the three-lane derivative, from its RTL freeze and first full pass to its closure and release: its sources and bench patch, the shared-beat cause and fix, the rate, the cell count, the outline's derivation, the class tables and the fenced-lane trial (t1), and the first full pass (twenty-second run) by class. Its generated tables are in ``release_1_4/``, and ``drc_windows_1_4_handoff.txt`` holds the draws with seeds 18 to 22 on the 1.2 hand-off's layout beside the earlier ones.
``release_1_2.rst`` records release 1.2: spare cells in the base layers and the metal-only ECO of the overflow bit and the new ID, the record run (eighteenth), the clean run of the release commit (nineteenth) and the release runs of both configurations. Its generated tables are in ``release_1_2/``.
``release_1_5.rst`` records release 1.5: the exact lane sum, the readers' wait under parent writes and the register reads in a core reset, with their tests before and after, the placement trials of the lane's stages (p1 to p4), the twenty-seventh to twenty-ninth runs, the metal-only ECO's spare choice, and the thirtieth run, a plain ``make signoff`` of the final commit with its memory log.
