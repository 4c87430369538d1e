==============================================================================
Sourwood-XSE runs
==============================================================================

Each run that decided something has a record in this folder. Setup slack is
at SS (0.63 V, 100 C) with 5% OCV in the functional mode and hold at FF,
unless the table says otherwise; estimates before routing are marked. Area is
standard-cell area without macros (20,365 um2 of macros in every run).

.. table:: Runs

   ====  =======  ==================  ==========  ======  ===========  ==============  =====  ==========
   Run   Commit   Stage reached       WNS (ps)    TNS     Hold (ps)    Overflow        DRC    Area (um2)
   ====  =======  ==================  ==========  ======  ===========  ==============  =====  ==========
   r01   9731e56  synthesis           -178.8 [1]  [1]     n/a          n/a             n/a    7,999
   r02   9731e56  placement           +57.4 [2]   0       -1.3 [2]     n/a             n/a    7,999 [3]
   r03   777c893  routed, sign-off    +94.3       0       +8.1         1,684 edges     0      10,344
                                                                       [4]
   r04   7eae39e  routed, crossings   [5]         [5]     [5]          [5]             [5]    10,344
   r05   dc8f49a  RTL freeze          n/a         n/a     n/a          n/a             n/a    8,025 [3]
   r06   1ee642e  routed, sign-off    +67.1       0       +8.0         1,199 edges     0      10,241
                  from a clean clone                                   [4]
   r07   b41cb60  synthesis to        +50.9 [6]   0       +5.4 [6]     [6]             0      9,079 [3]
                  routing, partial
                  sign-off
   r08   b66d650  routed, sign-off    +114.5      0       +4.9         1,206 edges     0      11,757
                  from a clean clone                                   [4]
   r09   096be02  routed, sign-off    +114.5      0       +4.9         1,206 edges     0      11,757
                  and scan shift                                       [4]
                  from a clean clone
   r10   2b1e82b  routed, hold ECO,   +71.6       0       +13.7        49 tracks       0      12,010
                  sign-off from a                                      [7]
                  clean clone
   r11   0b799f8  release 1.0: sign-  +71.6       0       +13.7        49 tracks       0      12,010
                  off with the                                         [7]
                  release bars and
                  hand-off from a
                  clean clone
   r12   2249331  release 1.1 ECO on  +71.6       0       +13.0        [8]             0      12,041
                  the 1.0 layout,
                  sign-off with
                  record
   r13   96eee2a  release 1.1: sign-  +71.6       0       +13.0        [8]             0      12,041
                  off with the
                  release bars and
                  hand-off from a
                  clean clone
   r14   d2c716e  release 1.2 base    +74.1       0       +13.5        64 tracks       0      11,376
                  layer, sign-off                                      [9]
                  with record, power
                  goal missed
   r15   0554e8c  release 1.2: sign-  +74.1       0       +13.5        64 tracks       0      11,376
                  off with the                                         [9]
                  release bars and
                  an open goal,
                  hand-off, DRC
                  seeds 1 to 9, from
                  a clean clone
   r16   10f9ee4  release 1.3         +74.1       0       +13.5        64 tracks       0      11,376
                  testbench, layout                                    [9]
                  of 1.2, sign-off
                  with record
   r17   98d94af  release 1.3: sign-  +74.1       0       +13.5        64 tracks       0      11,376
                  off with the                                         [9]
                  release bars and
                  an open goal,
                  hand-off equal to
                  1.2's, from a
                  clean clone
   r18   b7a9424  release 1.4 base    +80.8       0       +13.7        0 tracks        0      11,225
                  layer, sign-off
                  with record
   r19   b6fbf9b  release 1.4: sign-  +80.8       0       +13.7        0 tracks        0      11,225
                  off with the
                  release bars,
                  hand-off, DRC
                  seeds 1 to 9, from
                  a clean clone
   r20   be95079  release 1.5 ECO on  +81.0       0       +13.7        0 tracks [10]   0      11,225
                  the 1.4 layout:
                  both sign-offs,
                  paths, DRC seeds
                  1 to 9
   r21   6f4e12d  release 1.5: sign-  +81.0       0       +13.7        0 tracks [10]   0      11,225
                  off with the
                  release bars,
                  hand-off, from a
                  clean clone
   r22   f1a11a5  release 2.0 layout  +31.4 [11]  0       +13.8        1 track [12]    0      11,535
                  at 1 GHz, sign-off
                  at both grades
                  with record
   r23   384d1da  release 2.0: sign-  +31.4 [11]  0       +13.8        1 track [12]    0      11,535
                  off at both grades
                  with the release
                  bars, hand-off,
                  DRC seeds 1 to 9,
                  from a clean clone
   r24   0e164b2  release 2.1 layout  +34.8 [13]  0       +15.2        1 track [12]    0      11,552
                  at 1 GHz, sign-off
                  at both grades
                  with record
   r25   06a9221  release 2.1: sign-  +34.8 [13]  0       +15.2        1 track [12]    0      11,552
                  off at both grades
                  with the release
                  bars, hand-off,
                  DRC seeds 1 to 9,
                  from a clean clone
   ====  =======  ==================  ==========  ======  ===========  ==============  =====  ==========

[1] Synthesis estimate with wires by fan-out, before any repair; not a layout
figure.

[2] Ideal clocks, placement parasitics; hold with ideal clocks at SS.

[3] Cell area of the synthesized netlist; repair buffers are counted from r03.

[4] Gcell edges over the capacity left by the 25% layer adjustment, all with
free tracks; detailed routing ended with 0 violations.

[5] Only structure and crossings were rerun; the layout is that of r03 with
the new reset bypass, and timing was not rerun on it.

[6] Sign-off timing of the first routed layout after the second review, before
the clock-tree and power-grid changes of r07; its overflow was not recorded.

[7] The router's own figure: tracks over the adjusted capacity in its closing
report, on 46 gcell edges (1,831 tracks on 1,267 edges with the r09
floorplan). The own map of the route guides put 2.13% of the gcells over
100% (3.57% with the r09 floorplan).

[8] The ECO routes only the nets that it touches, incrementally on the 1.0
routes, so it has no global-route overflow figure of its own; the 1.0 layout
under it has 49 tracks (r10).

[9] On 57 gcell edges, all with free tracks below the adjustment; the miss is
listed as open, and detailed routing ended with 0 violations.

[10] The router's closing report of the ECO's last incremental global route,
over the touched nets; the 1.4 layout under it has 0 tracks (r18).

[11] At 1 GHz (1.000 ns); the same layout has +142.4 ps at 900 MHz.

[12] Over the adjusted capacity at one gcell edge, with free tracks;
listed as open, and detailed routing ended with 0 violations.

[13] At 1 GHz (1.000 ns); the same layout has +145.8 ps at 900 MHz.
