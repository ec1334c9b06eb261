=========
Run table
=========

Each row is one run of the flow that decided something. Slack figures are in
ps at SS (setup) and at the worse of SS and FF (hold). "Flow" figures come
from the flow's own timing after the named stage, "sign-off" figures from
the sign-off command on the routed layout. Overflow is the share of the die
that global routing finds over capacity. Area is the standard-cell area of
the level, macros left out.

.. table:: Runs

   ===  =====  ===================  ======  ========  =====  ========  ======  ========  ====================================
   Run  Level  Stage reached        WNS     TNS       Hold   Overflow  DRC     Area um2  Record
   ===  =====  ===================  ======  ========  =====  ========  ======  ========  ====================================
   R01  both   synthesis            met     0         n/a    n/a       n/a     2,850     ``r01-first-synthesis``
                                    (est.)                                     (tile)
   R02  tile   placement            -22.7   -161.5    +10.2  0.2% of   n/a     3,280     ``r02-tile-routed``
                                                             edges
   R02  tile   route (sign-off)     +22.5   0         +9.9   0         0       3,450     ``r02-tile-routed``
   R03  top    placement, zones     -612    -101,700  n/a    n/a       n/a     n/a       ``r03-top-placed``
   R03  top    placement, final     +16.5   0         +1.6   n/a       n/a     5,642     ``r03-top-placed``
   R03  top    placement, stitched  +14.3   0         n/a    n/a       n/a     5,642     ``r03-top-placed``
   R04  top    clock tree           -108.3  -2,366    -53.4  36%       n/a     6,334     ``r04-top-clock-tree``
   R05  top    global route         +9.5    0         -71    22.7%     n/a     n/a       ``r05-top-route-congestion``
   R06  tile   sign-off PASS        +22.5   0         +9.9   0         0       3,495     ``r06-tile-signoff``
   R07  tile   sign-off PASS        +21.7   0         +9.3   0         0       3,486     ``r07-first-full-pass``
   R07  top    global route a       n/a     n/a       n/a    21%       n/a     n/a       ``r07-first-full-pass``
   R07  top    global route c       n/a     n/a       n/a    17%       n/a     n/a       ``r07-first-full-pass``
   R07  top    route, unclosed      -81.0   n/a       -34.9  15.1%     84,205  6,287     ``r07-first-full-pass``
               (flow)
   R07  top    sign-off FAIL        -79.6   n/a       -10.9  15.1%     285     6,287     ``r07-first-full-pass``
                                                                       shorts
   R08  top    global route,        n/a     n/a       n/a    15.3%     n/a     n/a       ``r08-top-crowding-and-hold-cells``
               placed, probe
   R08  top    route, unclosed      -93.2   -3,302.6  -40.5  15.1%     39,192  6,393     ``r08-top-crowding-and-hold-cells``
               (flow)
   R08  top    sign-off FAIL        -16.5   -82.7     -7.0   15.1%     612     6,393     ``r08-top-crowding-and-hold-cells``
                                                                       shorts
   R09  top    global route,        n/a     n/a       n/a    16.3%     n/a     n/a       ``r09-top-field-banks-and-drivers``
               probe: bank fences
   R09  top    route, unclosed      -68.4   -614.5    +3.1   14.2%     13,456  6,127     ``r09-top-field-banks-and-drivers``
               (flow)
   R09  top    sign-off OPEN        -58.7   -503.2    -0.8   14.2%     729     6,127       ``r09-top-field-banks-and-drivers``
                                                                       shorts
   R10  top    global route,        n/a     n/a       n/a    18.8%,    n/a     n/a       ``r10-word-registers-and-trunks``
               three probes                                  11%, 7%
   R10  top    route (flow)         -124.2  -3,172.8  +5.2   7%        34      6,858     ``r10-word-registers-and-trunks``
   R11  top    route (flow)         0.0     0         +5.1   7%        0       6,711     ``r11-setup-margin-and-eco``
   R11  top    sign-off FAIL        -5.6    -11.1     -4.2   7%        0       6,711     ``r11-setup-margin-and-eco``
   R12  top    route (flow)         -30.7   -222.5    -2.1   8%        494     n/a       ``r12-synchronizers-on-the-trees``
   R13  top    ECO and sign-off     +3.0    0         +3.5   7%        0       6,711     ``r13-threshold-swaps``
   R13  tile   sign-off PASS        +21.7   0         +9.3   0         0       3,486     ``r13-threshold-swaps``
   R14  top    ECO, unclosed        -57.8   n/a       +5.1   7%        30      n/a       ``r14-channel-straps``
               (flow)
   R15  top    route, stopped       -90.5   -1,777.3  +4.8   8%        442     n/a       ``r14-channel-straps``
               (flow)
   R16  top    route (flow)         +2.5    0         +0.2   n/a       20      7,113     ``r16-test-clock-and-fenced-leaves``
   R16  top    ECO, unclosed        -32.6   n/a       +5.0   n/a       0       n/a       ``r16-test-clock-and-fenced-leaves``
               (flow)
   R17  top    route (flow)         +3.9    0         -28.4  n/a       13      7,111     ``r16-test-clock-and-fenced-leaves``
   R18  top    route (flow)         +10.7   0         -1.2   n/a       4       6,850     ``r16-test-clock-and-fenced-leaves``
   R18  top    ECO and sign-off     +23.2   0         +4.7   n/a       0       6,849     ``r16-test-clock-and-fenced-leaves``
   R19  both   release, clean       +23.2   0         +4.7   n/a       0       6,849     ``r19-release-1.0``
               checkout, sign-off                                              (top)
   R20  top    ECO with repeaters,  -152.5  n/a       +5.1   n/a       62      n/a       ``r20-slew-repeaters-and-flat-timing``
               stopped (flow)
   R20  both   rebuild of R18,      +23.2   0         +4.7   n/a       0       6,849     ``r20-slew-repeaters-and-flat-timing``
               sign-off                                                        (top)
   R21  top    route, long nets on  n/a     n/a       n/a    8%        66 to   n/a       ``r21-long-net-layers-flat-timing-and-drop``
               M4 to M7, trials                                        3,110
   R21  top    flat timing and own  +19.57  0         +4.67  n/a       n/a     6,849     ``r21-long-net-layers-flat-timing-and-drop``
               drop on R18 (own)                                               (top)
   R22  top    route, first try,    -93.3   n/a       +4.7   9%        666     n/a       ``r22-read-copy-at-reset-and-new-layout``
               ECO stopped (flow)
   R22  top    ECO and sign-off     0.0     0         +5.9   7%        0       6,833     ``r22-read-copy-at-reset-and-new-layout``
   R22  tile   sign-off PASS,       +21.7   0         +9.3   0         0       3,486     ``r22-read-copy-at-reset-and-new-layout``
               rebuilt
   R23  top    global route, trial  -139.4  n/a       n/a    9.7%      n/a     n/a       ``r23-command-enable-and-field-branch-trials``
               a, stopped (flow)
   R23  top    route, trial b,      n/a     n/a       n/a    7.5%      131     n/a       ``r23-command-enable-and-field-branch-trials``
               stopped (flow)
   R23  top    ECO, trial c,        -8.1    n/a       +5.2   7.4%      209     n/a       ``r23-command-enable-and-field-branch-trials``
               stopped (flow)
   R23  top    ECO and sign-off     0.0     0         +5.5   7%        0       6,944     ``r23-command-enable-and-field-branch-trials``
   R23  tile   sign-off PASS        +21.7   0         +9.3   0         0       3,486     ``r23-command-enable-and-field-branch-trials``
   R24  top    sign-off, trial a    0.0     0         +5.5   7%        0       6,987     ``r24-field-trunk-channels-and-slew``
               (trunks in channels)
   R24  top    ECO, trial b,        -17.5   n/a       +5.2   7%        23      n/a       ``r24-field-trunk-channels-and-slew``
               stopped (flow)
   R24  top    route, trial c,      n/a     n/a       n/a    12%       525     n/a       ``r24-field-trunk-channels-and-slew``
               stopped (flow)
   R24  top    route, trials d and  n/a     n/a       n/a    7%        3,844   n/a       ``r24-field-trunk-channels-and-slew``
               g, stopped (flow)
   R24  top    sign-off, trial f    0.0     0         +4.4   7%        0       6,947     ``r24-field-trunk-channels-and-slew``
   R24  top    ECO and sign-off     +3.4    0         +5.3   7%        0       6,996     ``r24-field-trunk-channels-and-slew``
   R24  tile   sign-off PASS        +21.7   0         +9.3   0         0       3,486     ``r24-field-trunk-channels-and-slew``
   R25  top    ECO, trial a,        -59.0   n/a       +5.4   7%        58      n/a       ``r25-tile-clock-nets-and-flat-timing``
               stopped (flow)
   R25  top    ECO and sign-off     +3.4    0         +5.3   7%        0       6,996     ``r25-tile-clock-nets-and-flat-timing``
   R25  tile   sign-off PASS        +21.7   0         +9.3   0         0       3,486     ``r25-tile-clock-nets-and-flat-timing``
   ===  =====  ===================  ======  ========  =====  ========  ======  ========  ====================================
