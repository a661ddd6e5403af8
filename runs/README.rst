Runs
====

Each run that decided something has a record of its own. Slack is in picoseconds at SS
with ideal clocks unless stated, and hold is the worst of SS and FF. Overflow is the
global router's and DRC the router's count, both empty until routing. A figure here
comes from the run and commit named in its row. The sign-off row is timed with the
built clock tree and extracted parasitics.

==============================  =======  ==================  =======  =======  =======  ========  =======  =========
Record                          Commit   Stage reached       WNS      TNS      Hold     Overflow  DRC      Cell area
==============================  =======  ==================  =======  =======  =======  ========  =======  =========
``ulbf_tile_synth.rst``         af81d17  synthesis                                                         5,416 um2
``ulbf_tile_place.rst``         af81d17  detailed placement  -6.1     -6.7     -7.0                        5,810 um2
same flow, clean checkout (CI)  0f7aea3  detailed placement  -6.1                                          5,810 um2
``ulbf_tile_route.rst``         f1112eb  routed, extracted   -4.1     -4.1     +4.9     0         0        6,528 um2
``ulbf_tile_signoff.rst``       f4d9caf  full sign-off PASS  +4.9     0        +2.8     0         0        6,507 um2
``ulbf_top_place.rst``          761ad86  setup repair        -285.0   -2,407   +24.5                       (54.2%)
``ulbf_top_place_density.rst``  b8c9e2b  setup repair        -0.4     -0.5     +1.8                        (56.0%)
``ulbf_top_cts_trial.rst``      b8c9e2b  clock tree, failed  -227.1   -13,900  -232.1
``ulbf_tile_signoff.rst``       3b5fe1b  rebuild, ECO, PASS  +6.6     0        +2.0     0         0        6,458 um2
same, RTL of commit 17aad03     ba1fbfa  rebuild, ECO, PASS  +13.9    0        +1.2     0         0        6,462 um2
``ulbf_top_cts.rst``            445b905  global route, stop  -50.7    -414     +12.6    78                 (48.5%)
same, second run                e1c07f3  clock tree, repair  -30.6    -31      +10.6                       (48.7%)
``ulbf_top_route.rst``          76c2862  route pass 0, stop  -271.3   -5,635   -73.4    0         72,486
same database, second attempt   ab2ca17  route pass 1, stop  -271.3   -5,635   -73.4    0         21,667
same, scratch stage of a77604c  a77604c  global route trial  +3.5     0        +4.0     0
``ulbf_top_pass2.rst``          944a877  clock tree, repair  -3.9     -19      +12.2                       (50.4%)
same, global route              944a877  global route        +5.3     0        -22.1    0
same, hold repair on its own    c3e2ba8  global route        +4.2     0        +5.0     0
same, detailed route            4b6384a  routed, 64 passes                              0         54
same, final stage extracted     6dbeb4f  full sign-off FAIL  -79.0    -1,257   -3.0     0         54
``ulbf_top_pass3.rst``          ef9d2f4  ECO repair trial    +1.2     0        +5.1
same, third pass                2e6c0c6  detailed placement  -29.9    -42      +25.8                       (48.7%)
same, clock tree and repair     2e6c0c6  clock tree, repair  +5.3     0        +6.9                        (50.6%)
same, global route              2e6c0c6  global route        +10.9    0        +4.9     0
same, detailed route            8d1f366  routed, 12 passes                              0         0
same, routed and extracted      ef9d2f4  ECO before repair   -79.0    -5,763   -15.6
same, first ECO round, final    eee26cb  final, extracted    -58.1    -1,547   +2.7     0         0        16,706 um2
same, sign-off in four parts    eee26cb  sign-off, partial   -58.1    -1,547   +2.7
same, whole sign-off run        7796b56  full sign-off FAIL  -58.1    -1,547   +2.7     0         0        16,706 um2
same, second ECO round, final   dd46917  final, extracted    -6.4     -12      +1.1     0         0        (50.9%)
same, whole sign-off run        b24457e  full sign-off FAIL  -6.4     -12      +2.1     0         0        16,708 um2
same, third ECO round, final    68776b8  final, extracted    -109.3   -2,233   +0.7     0         0        (50.9%)
same, fourth ECO round, final   d893bc5  final, extracted    +19.9    0        +0.6     0         0        (50.9%)
same, sign-off --only           d893bc5  sign-off, partial   +13.7    0        +2.3     0         0        16,720 um2
same, whole sign-off run        f8496d7  full sign-off OPEN  +13.7    0        +2.3     0         0        16,720 um2
``ulbf_mutants_baseline.rst``   761ad86  mutants, 25 of 30
``ulbf_mutants_switch.rst``     efa5934  mutants, 26 of 30
``ulbf_tile_s13.rst``           77d00ec  full sign-off FAIL  +2.4     0        +7.1     0         0        6,206 um2
``ulbf_top_s13_clock.rst``      73648c9  clock tree, repair  +11.6    0        +13.4                       (53.5%)
same, global route              73648c9  global route, stop  -86.7    -10,467  +1.0     0
mutants on the new RTL          8e82a9f  mutants, 25 of 30
same, bench extended (CI)       77d00ec  mutants, 26 of 30
``ulbf_tile_s13.rst``, s14 run  72fb26b  full sign-off PASS  +10.3    0        +4.6     0         0        6,204 um2
``ulbf_top_s14.rst``            4b286a9  clock tree, repair  +13.3    0        +11.8                       (52.3%)
same, global route              bf0d31e  global route        +29.9    0        +10.1    0                  (53.7%)
same, detailed route            bf0d31e  routed, 55 passes                              0         17
same, extracted, no ECO         bf0d31e  final, scratch      -77.5    -6,646   -2.5     0         17
same, DR-25 fix, rebuild        2a4900f  clock tree, repair  -5.6     -12      +1.8                        (52.7%)
same, global route              2a4900f  global route        +32.1    0        +10.3    0                  (54.0%)
same, detailed route            2a4900f  routed, 8 passes                               0         0
same, extracted, ECO pass 1     2a4900f  ECO before repair   -28.6             +1.7     0         0
same, ECO pass 1 repair         2a4900f  ECO after repair    +10.9    0        +5.0
same, ECO pass 1, extracted     2a4900f  ECO pass 2 start    +11.8    0        +3.0     0         0
``ulbf_top_s15.rst``            b178303  placement           +1.20    0                                    (52.0%)
same, clock tree                b178303  clock tree, repair  -14.7    -35      +9.9                        (53.3%)
same, global route              b178303  global route        +28.7    0        +10.0    0                  (53.4%)
same, detailed route            b178303  routed, 12 passes                              0         0
same, extracted, ECO pass 1     b178303  ECO before repair   -27.1             -9.8     0         0
same, ECO pass 1, extracted     0e72bfa  ECO pass 2 start    +1.3     0        +4.9     0         0         (53.4%)
same, scratch final, flat       0e72bfa  flat timing, SS     -21.2    -35.8    +13.1
mutants, DR-25 fix (CI)         2a4900f  mutants, 26 of 30
mutants, DR-26 fix (CI)         b178303  mutants, 26 of 30
``ulbf_s16.rst``, tile          1e45394  clock tree, repair  -38.3    -1,240   +5.8
same, global route              1e45394  global route        -8.3     -43      +7.4     0
same, detailed route            1e45394  routed, 8 passes                               0         0
same, ECO and final             1e45394  final, extracted    +8.1     0        +5.0     0         0        6,204 um2
same, tile sign-off             1e45394  full sign-off PASS  +8.1     0        +5.0     0         0        6,204 um2
mutants, DR-27 to DR-29 (CI)    b287171  mutants, 26 of 30
``ulbf_s16.rst``, top           1e45394  placement           -1.17    -1.17                                (51.9%)
same, clock tree                1e45394  clock tree, repair  -8.7     -8.7     +11.9
same, global route              1e45394  global route        +11.3    0        +10.0    0                  (53.4%)
same, detailed route            1e45394  routed, 10 passes                              0         0
same, extracted, ECO pass 1     359474c  ECO before repair   -37.6    -897.2   -1.9     0         0
same, ECO pass 1 repair         359474c  ECO after repair    +10.4    0        +5.0
same, ECO pass 1, extracted     359474c  ECO pass 2 start    -24.0    -32.2    +3.6     0         0
same, ECO pass 2 repair         359474c  ECO after repair    +10.0    0        +5.5
mutants, join tracker           270dc08  mutants, 26 of 30
``ulbf_s18.rst``, top           aef6a17  placement           -109.05  -2,160                               (52.6%)
same, port registers fixed      9eab97f  placement           +1.98    0                                    (52.3%)
same, clock tree                9eab97f  clock tree, repair  +6.0     0        +11.9
same, global route              9eab97f  global route        +3.3     0        +10.0    0                  (53.7%)
same, detailed route            9eab97f  routed, 13 passes                              0         0
same, extracted, ECO pass 1     9eab97f  ECO before repair   -32.5             -21.5    0         0
same, flat, before the ECO      9eab97f  flat timing, SS     -41.9    -270.9   -21.5
same, ECO pass 1 repair         9eab97f  ECO after repair    +12.3    0        +5.0
``ulbf_s19.rst``, tile rebuilt  801a644  sign-off, s19       +6.3     0        +4.9     2 (M4)    2 (M4)
same, top                       e7b56ea  placement           -1026.1  -6,081
same, tracker compares split    fac0ec3  placement           -101.2   -1,243
mutants, hold check             fac0ec3  mutants, 26 of 30
same, registered last start     801a644  placement           +0.68    0                                    (53.4%)
same, clock tree                801a644  clock tree, repair  +1.6     0        +12.8
``ulbf_s21.rst``, mutants       5311155  mutants, 26 of 30
same, tile rebuilt              5311155  routed, 8 passes                                         0
``ulbf_s22.rst``, top early     9dcee31  placement           -316.6   -905.2   +27.8                       (53.3%)
same, throttle gates fixed      56c95a0  placement           +0.42    0        +19.1                       (53.3%)
same, clock tree, early views   56c95a0  clock tree, repair  -8.2     -22.7    -13.3
same, routed tile's views       56c95a0  placement           +0.42    0        +19.1                       (53.3%)
same, clock tree                56c95a0  clock tree, repair  +8.9     0        +13.8
same, tile rebuilt              9dcee31  full sign-off PASS  +8.1     0        +5.0     0         0        6,204 um2
==============================  =======  ==================  =======  =======  =======  ========  =======  =========

The tile's run of commit 77d00ec failed only on ir (0.499% against 0.4%), before that
commit's grid change, which has not been through sign-off. The top's global route on the
new die had no overflow; its repair then stopped in the router (GRT-0183). The mutant
run on the new RTL was made on commit 8e82a9f with the tile's assertion change of
commit 117fb5d applied, before the bench was extended.

The tile's run with the grid change (build/signoff/ulbf_tile_s14) passed every check.
The top's rows of ``ulbf_top_s14.rst`` name the commit of the flow each stage ran; the
route of commit bf0d31e's flow left 17 violations at tile 3's east edge, since fixed in
the grid stage (18cc8e6), and its extracted figures come from the final stage's script
run on a scratch copy of the routed database, without the ECO stage. The rebuild's
detailed route routed clean in eight passes.

``ulbf_tile_final.png`` is the routed tile of the s16 sign-off run, drawn with its M2 to
M5 wiring (``make runs/ulbf_tile_final.png``). ``ulbf_top_s14_route.png`` is the strip
after the detailed route of commit bf0d31e's flow (the scratch final database before
DR-25), drawn with M2 to M7, so the tiles show the top's M7 straps over them.

The layout picture ``ulbf_tile_place.png`` is the tile at commit 0f8cafd, made by
``flow/common/layout_picture.py`` from the placed database (``make
runs/ulbf_tile_place.png``).

``ulbf_top_cts.png`` is the strip after its clock tree and repair at commit 445b905,
drawn by the same script from a DEF of ``build/ulbf/cts.odb`` with the tile's LEF.

``ulbf_top_global_route.png`` is the strip after global route in the third pass
(commit 2e6c0c6), drawn by the same script from a DEF of ``build/ulbf/global_route.odb``
(``make runs/ulbf_top_global_route.png``).

In the rows of the top's route record, WNS, TNS and hold are the global route stage's
figures after repair; the DRC column is the router's count after the pass named.

``ulbf_top_final.png`` is the routed strip of the third pass after its second ECO round
(flow of commit dd46917), drawn by the same script from ``build/ulbf/final.def``; drawn
again from the fourth round's (flow of commit d893bc5), it came out the same. In the third pass's last rows, WNS, TNS and hold are the final
stage's extraction (hold the worst of SS and FF), equal to sign-off's slack check for
setup; DRC is the router's count after its last pass, and cell area sign-off's. In the
last row of the second pass, WNS, TNS and hold are that pass's full sign-off run's (hold
the worst of SS, TT and FF) and DRC is the router's count after its last pass.