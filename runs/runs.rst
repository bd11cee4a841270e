====
Runs
====

1 Slice
=======

The table lists the slice runs in order. Every run used SS with ideal clocks
and the functional SDC. Slack comes from the placement estimate (P) or from
global-route parasitics (G), or from extraction (X). Hold is the worst hold slack with ideal clocks,
where it was reported, and with propagated clocks from the clock tree on.
Area counts cells, taps and macros, and cells count standard cells without
taps. The DRC column counts the detailed router's violations.

===  =======================  =======  =======  =====  ==========  ======  ========  ======  ========  =====  =====  ======
Run  Record                   ENTRIES  Queue    Stage  Parasitics  WNS     TNS       Hold    Overflow  DRC    Area   Cells
                                       (lines)                     (ps)    (ps)      (ps)                     (um2)
===  =======================  =======  =======  =====  ==========  ======  ========  ======  ========  =====  =====  ======
1    slice_scan_enable_setup  32       2        gpl    P           -382.0  -354,623  --      --        --     6,170  21,037
2    slice_global_placement   32       2        place  P           +2.0    0         --      --        --     6,343  21,511
3    slice_global_placement   32       2        place  P           +41.1   0         --      --        --     6,175  21,179
4    slice_global_placement   32       2        place  P           +29.9   0         --      --        --     6,174  21,129
5    slice_entries            35       2        place  P           +6.4    0         --      --        --     6,606  24,009
6    slice_entries            36       2        place  P           +7.6    0         --      --        --     6,698  24,368
7    slice_entries            40       2        place  P           +2.5    0         --      --        --     7,244  27,954
8    slice_entries            32       4        place  P           +20.4   0         -8.0    --        --     6,786  23,298
9    slice_entries            33       4        place  P           +1.0    0         -8.0    --        --     6,915  24,156
10   slice_entries            34       4        place  P           +4.7    0         -8.1    --        --     7,043  24,950
11   slice_entries            32       4        place  G           -240.9  -15,590   +12.1   0         --     6,809  23,478
12   slice_placement          33       4        place  G           -40.6   -100      +12.1   0         --     6,931  24,240
13   slice_routability        33       4        place  G           -283.4  -7,931    +12.5   233       --     --     24,118
14   slice_routability        33       4        gpl    --          --      --        --      70        --     --     --
15   slice_routability        33       4        place  G           -19.4   -69       +13.7   0         --     7,139  24,741
16   slice_routability        33       4        cts    G           -416.2  -35,043   -200.0  yes       --     --     --
17   slice_routability        33       4        cts    P           -213.0  -2,673    -61.6   yes       --     --     --
18   slice_clock_tree         33       4        cts    P           -43.1   -191      -55.4   --        --     --     24,715
19   slice_clock_tree         33       4        cts    G           -256.0  --        --      539       --     --     24,394
20   slice_clock_tree         33       4        grt    G           -10.2   -10       +9.2    0         --     7,631  27,856
20   slice_clock_tree         33       4        final  X           -46.1   -1,906    +0.9    0         55     --     27,856
20   slice_run21              33       4        eco    X           -29.0   -964      --      0         55     --     27,856
21   slice_run21              33       4        place  G           -2.6    -11       --      0         --     7,138  24,748
21   slice_run21              33       4        cts    P           -38.0   -176      -35.8   --        --     7,411  25,935
21   slice_run21              33       4        grt    G           0.0     0         +10.0   0         --     7,660  28,371
21   slice_run21              33       4        route  --          --      --        --      --        1,993  --     28,371
22   slice_run21              33       4        place  G           0.0     0         --      0         --     7,123  24,681
22   slice_run21              33       4        cts    P           -51.5   -157      -36.3   --        --     7,396  25,869
22   slice_run21              33       4        grt    G           0.0     0         +7.0    0         --     7,664  28,475
22   slice_run21              33       4        route  X           -57.6   -1,066    --      0         77     --     28,475
22   slice_run21              33       4        final  X           -7.0    -32       +6.4    0         77     7,664  28,475
23   slice_run23              33       4        cts    P           -51.5   -157      -36.3   --        --     7,396  25,869
23   slice_run23              33       4        grt    G           +20.1   0         +4.3    0         --     7,655  28,366
23   slice_run23              33       4        route  X           -46.4   -519      --      0         232    --     28,366
23   slice_run23              33       4        final  X           -6.6    -9        +3.5    0         232    7,655  28,366
23r  slice_run24              33       4        final  X           -6.6    -9        +3.5    0         232    7,655  28,366
24   slice_run24              33       4        grt    G           +21.7   0         +10.0   0         --     --     28,553
24   slice_run24              33       4        route  --          --      --        --      0         9,091  --     28,553
26   slice_run26              33       4        place  P           +2.0    0         +24.0   --        --     --     25,387
26   slice_run26              33       4        cts    G           +1.2    0         -20.9   --        --     --     28,599
26   slice_run26              33       4        eco    X           +11.0   0         +20.8   0         2      7,699  29,016
26   slice_run26              33       4        final  X           +11.0   0         -8.1    0         2      7,699  29,016
27   slice_run27              33       4        cts    G           +0.9    0         -23.3   --        --     --     28,593
27   slice_run27              33       4        route  --          --      --        --      0         3      --     29,150
27   slice_run27              33       4        final  X           -3.7    -9        +6.0    0         0      7,724  29,278
27   slice_run27              33       4        final  X           +5.7    0         +9.2    0         0      7,715  29,195
30   slice_run30              33       4        place  P           +3.0    0         +22.9   --        --     7,186  25,437
30   slice_run30              33       4        cts    G           -5.1    -9        +3.9    --        --     --     28,705
30   slice_run30              33       4        grt    G           +3.3    0         -2.6    0         --     --     28,857
30   slice_run30              33       4        route  --          --      --        --      0         0      --     28,857
30   slice_run30              33       4        final  X           +31.8   0         +8.7    0         0      7,718  28,993
31   slice_run31              33       4        cts    G           +1.1    0         -9.4    --        --     --     28,670
31   slice_run31              33       4        grt    G           -1.7    --        +8.4    0         --     --     28,882
31   slice_run31              33       4        route  --          --      --        --      0         5      --     29,157
31   slice_run31              33       4        final  X           +12.1   0         +8.2    0         0      --     29,195
E1   slice_eco1               33       4        grt    G           +26.4   0         +10.0   11,776    --     --     33,805
E2   slice_eco2               33       4        final  X           +12.8   0         +6.1    0         0      --     --
E3   slice_eco2               33       4        final  X           +7.0    0         +0.7    0         0      --     --
E5   slice_eco2               33       4        final  X           +6.9    0         +7.3    0         0      7,874  32,014
E6   slice_eco3               33       4        final  X           -458.4  --        -19.6   0         0      --     --
E7   slice_eco4               33       4        final  X           -19.5   --        +6.4    0         23     --     --
E8   slice_eco5               33       4        final  X           -128.5  --        -8.0    0         5      --     --
===  =======================  =======  =======  =====  ==========  ======  ========  ======  ========  =====  =====  ======

Global routing was run in runs 11 and 12 only, and found no overflow in
either. Runs 13 to 17 used the one-hot S1 entry (commit 7be0013). Run 13 kept
run 12's floorplan and was stopped in repair with overflow left after 50
rounds (figures before repair). Run 14 stands for the global-route trials of
the mask macro placement, whose best, with routability-driven placement, left
70 overflowed tiles after 10 rounds. Run 15 placed the new floorplan with a
0.15 adjustment and routed without overflow. Runs 16 and 17 built the clock
tree on run 15, without and with clock gate cloning, and give the figures
before repair with propagated clocks (hold over SS and FF). Both met overflow
in their estimating global routes. Run 17 went on into repair and was
stopped in its second round: hold repair on placement parasitics inserted
3,677 buffers, the first setup round on global-route parasitics ended at
-158.4 ps with 13 endpoints left (the enables of the S0 clock gate clones),
and the next estimating global route, still congested, read -397.6 ps on
``u_output.r0_addr``. The stage did not converge, so the slice was not
routed. Runs 18 to 20 made the changes that followed from run 17 and are recorded in
``runs/slice_clock_tree.rst``. Their cells are the placed counts for runs 18
and 19, and the count after global-route repair for run 20. Runs 1 to 7 and 9 to 10 were trials under ``build/wcb_slice_trial``.
Run 8 placed on an 87.48 um die, which its 53.7% utilization ruled out, and
every other run on the 91.8 um die. Runs 8 to 10 read an SDC with zero
minimum input delay, which gave the -8 ps hold figures at the input flops.
Run 11 is the 23,478-cell run of the count table, timed afterwards on
global-route parasitics, which showed the gap that led to repair on them in
run 12.

The second row of run 20 is its routed database taken through the ECO of
threshold-voltage swaps and the final stage of run 21, in a scratch folder.
Run 21's grt row gives the figures after the repair passes at SS and FF
alone (hold at FF), and its route was stopped after ten iterations, with
1,993 violations (``runs/slice_run21.rst``). Run 22 is run 21 without the
partial placement blockage, under its own build folder. Its route row gives
the extracted timing before the swap ECO, and its final row the figures
after it, with hold over SS and FF.

Run 23 took run 22's scan database through the clock stage with the move
of stray register clock pins and through repair on global routes with a
15% slew margin (``runs/slice_run23.rst``). Its grt row gives setup at SS
alone and hold at FF alone. Run 23e is its ECO stage again with the slew
swaps, whose final figures equal run 23's row.

Run 23r is run 23e's flow built again from a clean checkout on a new
machine, with the same figures at every stage (``runs/slice_run24.rst``).
Run 24 padded the AND-OR gates of five inputs or more in detailed placement
and was stopped in its third router iteration, whose count its route row
gives.

Run 26 left those AND-OR gates out of mapping (``runs/slice_run26.rst``).
Its eco row gives hold at SS, where that stage judges it, and its final row
hold at FF.

Run 27 took run 26's scan database through the clock stage with the sinks
across an SRAM moved, and through a fix stage with M5 blocked over each
SRAM's right edge (``runs/slice_run27.rst``). Its first final row is the
first fix, whose hold repair saw FF alone (sign-off: setup -17.0 ps); the
second is the fix with SS loaded and the parasitics read before the
constraints, after the setup trim. That database passed the whole
``signoff`` run.

Run 30 (``runs/slice_run30.rst``) redrew the slice at 52% (157.896 by 96.12
um) and kept 25 to 30 ps of setup margin for the kit update in repair. Its
cts and grt rows give the figures after each stage's repair, the grt row's
hold the FF pass, and its final row the database after the trim, which
gave SIGNOFF PASS. Row E1 is the kit-update ECO of run 30's final database
(``runs/slice_eco1.rst``), with slack before routing on the frozen routes
extracted with the updated rules; its detailed route had not ended. Rows E2,
E3 and E5 are later ECOs of the same database with RVT ``BUFx2`` pairs in
place of the banned cells (``runs/slice_eco2.rst``), with sign-off's worst
setup and hold slack over all corners on the updated rules; E4, which
left a slew miss, was run again as E5 with the same stages before its fix.
Rows E6 and E7 are the ECO of run 31's final database, with sign-off's
worst slack (``runs/slice_eco3.rst``, ``runs/slice_eco4.rst``); E7 keeps
cells beside their neighbours in both legalizations. Row E8
(``runs/slice_eco5.rst``, commit 75e6cf9) gives the flow's own slack after
the trim, with no sign-off run: its legalizations kept the clock drivers
and the cells of critical paths in place and dropped the placement
improvement.

2 Top
=====

The table lists the top's runs in order. Every run used SS and the
functional SDC. Slack comes from placement parasitics (P) or global-route
parasitics (G). Hold is the worst hold slack with ideal clocks before the
clock tree, and at FF with propagated clocks after it. Area counts cells,
taps and slices, and cells count standard cells without taps. The overflow
of runs up to 22 comes from analysis routes of a placement. Run 1 placed on a trial slice abstract of the same
size under ``build/wcb_top_trial``, and every later run on the slice's own
views.

===  ====================  ======  ==========  =======  ========  ======  ========  ======  =======  ======
Run  Record                Stage   Parasitics  WNS      TNS       Hold    Overflow  DRC     Area     Cells
                                               (ps)     (ps)      (ps)                      (um2)
===  ====================  ======  ==========  =======  ========  ======  ========  ======  =======  ======
1    top_fences            gpl     --          --       --        --      --        --      --       --
2    top_place             checks  --          --       --        --      --        --      --       --
3    top_place             checks  P           --       --        --      --        --      --       --
4    top_place             place   P           -112.1   -202.1    +8.5    --        --      115,136  38,638
5    top_grid              grid    --          --       --        --      --        --      --       --
6    top_place             place   P           -151.2   -262.4    +8.5    --        --      115,147  38,554
7    top_grid              grid    --          --       --        --      --        --      --       --
8    top_fences            gpl     --          --       --        --      --        --      --       --
9    top_place             place   P           -151.2   -262.4    +8.5    --        --      115,147  38,554
10   top_merge_enable      place   P           -164.4   -3,746    --      --        --      --       38,641
11   top_merge_enable      place   P           -194.8   -5,748    +8.3    --        --      115,157  38,641
12   top_merge_enable      dpl     --          --       --        --      --        --      --       --
13   top_placement_timing  place   P           +24.3    0         --      --        --      --       36,307
14   top_placement_timing  place   P           +12.7    0         --      --        --      --       38,558
15   top_placement_timing  place   P           +36.7    0         +8.5    yes       --      --       38,557
16   top_route             scan    P           +26.0    0         +0.5    --        --      --       38,771
17   top_route             cts     P           -553.4   -34135    -528.4  --        --      --       --
18   top_route             grt     --          --       --        --      233,794   --      --       --
19   top_gather_column     place   P           +8.6     0         +8.5    106,022   --      114,730  33,997
20   top_gather_column     place   P           +6.3     0         +8.5    30,786    --      115,134  35,593
21   top_gather_column     place   P           +25.9    0         +8.5    32,549    --      115,138  35,794
21   top_gather_column     scan    P           -128.8   -17726    -43.3   --        --      --       36,317
21   top_gather_column     cts     G           -456.3   -68516    -139.5  yes       --      116,340  41,549
22   top_clock_tree        cts     G           -739.3   -107,499  -46.3   yes       --      116,202  39,974
23   top_first_route       grt     G           -1494.0  --        -190.3  1,099     --      116,202  39,974
23b  top_first_route       grt     G           -1494.2  -1872243  -202.9  1,880     --      116,202  39,974
24   top_first_route       place   P           -13.1    -17       +8.5    --        --      115,160  35,820
24   top_first_route       scan    P           -1309.7  -1124989  -18.5   --        --      --       36,344
24   top_first_route       cts     G           -269.2   -122131   -26.3   yes       --      116,186  39,759
24   top_first_route       grt     G           -270.5   -157691   -90.6   2,574     --      116,186  39,759
25   top_run25             place   P           +28.2    0         +8.5    --        --      115,208  36,122
25   top_run25             scan    P           -13.0    -422      +0.6    --        --      --       36,645
25   top_run25             cts     G           -16.2    -16       -22.9   yes       --      --       39,684
25   top_run25             grt     G           -135.0   -8,131    -37.1   1,383     --      --       39,779
25   top_run25             route   --          --       --        --      1,383     33,634  --       39,779
26   top_run26             place   P           -12.9    -22       +8.5    --        --      115,161  36,078
26   top_run26             scan    P           -79.2    -131      -14.0   --        --      --       36,607
26   top_run26             cts     G           -26.8    -104      -35.8   yes       --      --       39,968
26   top_run26             grt     G           -200.7   -14,624   -129.2  985       --      --       39,968
27   top_run27             place   P           +25.0    0         +8.7    --        --      115,116  34,405
27   top_run27             scan    P           -77.5    -296      -29.5   --        --      --       35,043
27   top_run27             cts     G           -121.9   -633      -12.9   yes       --      --       38,387
27   top_run27             grt     G           -354.3   -16,573   -24.7   3,463     --      --       38,442
28   top_run28             place   P           +25.0    0         +8.7    --        --      116,049  37,295
28   top_run28             scan    P           -76.5    -295      -29.5   --        --      --       37,788
28   top_run28             cts     G           -14.7    -18       -48.9   yes       --      --       41,099
28   top_run28             grt     G           -253.7   -61,814   -151.3  4,733     --      --       41,299
29   top_run29             place   P           +26.8    0         --      --        --      --       37,731
29   top_run29             scan    P           +10.7    0         -26.2   --        --      --       38,220
29   top_run29             cts     G           -16.3    --        -55.1   yes       --      --       41,444
29   top_run29             grt     G           -150.5   -18,080   -72.8   2,181     --      --       41,550
30   top_run30             place   P           -63.2    -12,959   +8.5    --        --      127,773  39,681
30   top_run30             cts     G           -44.2    -5,762    -37.7   yes       --      128,913  44,032
30   top_run30             grt     G           -81.0    -22,539   -62.9   164       --      128,922  44,118
31   top_run31             place   P           -56.4    -13,526   +8.5    --        --      127,776  39,687
31   top_run31             cts     G           -95.1    -34,896   -54.4   yes       --      128,924  44,056
31   top_run31             grt     G           -65.0    -17,699   -41.5   214       --      128,934  44,155
31   top_run31             route   --          --       --        --      --        74,051  --       44,155
31b  top_run31             place   P           -95.1    -24,626   +8.6    --        --      127,785  39,732
31b  top_run31             cts     G           -99.9    -12,863   -26.7   yes       --      128,953  44,098
31b  top_run31             grt     G           -86.6    -18,935   -34.5   194       --      128,960  44,165
32   top_run32             place   P           +0.6     0         +8.5    --        --      128,568  --
32   top_run32             cts     G           -24.2    -24       -68.0   yes       --      130,003  49,641
32   top_run32             grt     G           -166.6   -5,390    -126.5  2,598     --      130,018  49,791
33   top_run32             place   P           +0.6     0         +8.5    --        --      128,548  --
33   top_run32             cts     G           +13.1    0         -67.5   yes       --      130,061  50,618
33   top_run32             grt     G           -210.6   -3,235    -120.2  1,093     --      130,074  50,747
34   top_run32             place   P           -64.0    -2,225    +8.5    --        --      128,603  --
34   top_run32             cts     G           +2.9     0         -44.6   yes       --      130,020  49,290
34   top_run32             grt     G           -256.8   -4,155    -30.2   241       --      130,034  49,425
34   top_run32             route   --          --       --        --      --        1,482   --       49,425
36   top_run32             place   P           +22.2    0         +8.5    --        --      128,570  --
36   top_run32             cts     G           +1.2     0         -39.2   yes       --      129,978  49,197
36   top_run32             grt     G           -77.7    -302      -22.5   106       --      129,990  49,308
36   top_run32             repair  G           -23.6    -43       -2.9    --        --      130,144  50,477
37   top_run37             place   P           +22.2    0         --      --        --      128,325  --
37   top_run37             cts     G           +2.4     0         -35.5   yes       --      129,735  48,446
37   top_run37             grt     G           -124.5   -542      -21.7   0         --      129,748  48,573
37   top_run37             repair  G           -16.8    -23       +2.3    --        --      129,828  49,188
37   top_run37             route   --          --       --        --      --        1,370   --       49,188
38   top_run38             place   P           +26.3    0         +8.5    --        --      128,351  --
38   top_run38             cts     G           -10.5    --        -22.5   yes       --      --       49,108
38   top_run38             grt     G           -118.2   --        -26.2   0         --      --       49,219
38   top_run38             repair  G           -66.1    --        +9.8    --        --      --       49,764
38   top_run38             route   --          --       --        --      --        6,570   --       49,764
38   top_run38             final   X           -107.4   --        -17.4   --        6,570   --       49,764
38f  top_run38             final   X           -57.3    --        -18.7   --        1,800   --       50,536
39   top_run39             place   P           +26.3    0         +8.5    --        --      --       --
39   top_run39             cts     G           -37.1    --        -15.6   yes       --      --       49,173
39   top_run39             grt     G           -165.5   --        -20.1   33        --      --       49,323
39   top_run39             repair  G           -80.2    --        -7.0    --        --      --       49,794
39   top_run39             route   --          --       --        --      --        988     --       49,794
39   top_run39             final   X           -82.9    --        -0.6    --        669     --       50,420
40   clean_checkout        place   P           +26.3    0         --      --        --      --       --
40   clean_checkout        cts     G           -66.7    --        -21.0   --        --      --       49,168
40   clean_checkout        grt     G           -57.4    --        -16.6   0         --      --       49,278
40   clean_checkout        repair  G           -44.5    --        -3.7    --        --      --       49,586
40   clean_checkout        route   --          --       --        --      --        753     --       49,586
40   clean_checkout        final   X           -53.5    --        +6.6    --        514     --       50,287
===  ====================  ======  ==========  =======  ========  ======  ========  ======  =======  ======

Runs 1 and 8 stopped in global placement with unit fences. Run 2 stopped at
the check before placement on the 32 unconstrained slice scan outputs, and
run 3 at the same check after placement, where port buffers stood between
the slices and those outputs. Run 4 read the slice model as written, whose
clock-tree-path arcs made every slice output 1.35 ns early, so its gather
figures are wrong. Run 6 read the model with those arcs set to zero, and run
9 repeated it after the arbiter fence of run 8 was dropped, with the same
figures. Runs 5 and 7 are the grid analyses at TT and an estimated 227 mW:
2.06% and 1.60% of drop on VDD and VSS with one M9 strap under each pad, then
1.57% and 1.33% with two.

Run 10 gives the repair log's last figures, and run 11, the same placement
repeated, the stage's report after the last legalization. Run 12 fixed the
merge-enable copy beside the ``in_stream`` pins and stopped in detailed
placement. Runs 13 to 15 used commit 7be0013 and moved the merge-enable
lookup and its two result flops to the ``in_stream`` pins after global
placement. Run 13 also estimated signal wires on M4 to M7, which read
-205.5 ps on global-route parasitics and was withdrawn. Run 14 had the
lookup change alone (-60.3 ps on global-route parasitics), and run 15 added
a 25 ps setup margin to repair (-13.7 ps on global-route parasitics). The
global routes of runs 13 to 15 were estimates with two rip-up rounds and
ended with overflow. Runs 16 to 18 took run 15's placement through scan
stitching and a clock tree, which stopped in hold repair at its buffer limit
(run 17, figures before repair with propagated clocks), and routed the
placement globally with three rip-up rounds in an analysis session (run 18,
169,087 of the overflow on M6).

Runs 19 to 21 placed the gather written by column (``runs/top_gather_column.rst``)
on the views of the routed slice, and their overflow comes from analysis
routes with three rip-up rounds. Run 19 left the placement to the placer,
run 20 moved the join of each bit beside its slot flops, and run 21 repeated
run 20 with ``scan_en`` left free in the functional constraints, which
gives the scan row its hold figure. Its clock tree row gives the stage's
last report, with propagated clocks on global-route parasitics (hold at FF),
after two repair rounds whose estimating routes ended with overflow. The
global route stage that followed was stopped by hand in its ninth round.

Run 22 built the clock tree of run 21's scan database again, from taps and
trunks of the top's own padded to the slice model's insertion
(``runs/top_clock_tree.rst``), in ``build/wcb_top_cts``. Its row gives the
stage's last report on global-route parasitics (hold at FF). The WNS and
nearly all of the TNS come from the ``scan_en`` bound into the fabric
domain, and the core domain ended at -36.3 ps. The core skew across the
hierarchy was 53.2 ps at SS and 59.2 ps at FF before repair. The global
route stage that followed was stopped by hand in its ninth round.

Runs 23 and 24 used the functional constraints with ``scan_en`` as an
asynchronous input bounded to one core period, whose miss gives their WNS
(``runs/top_first_route.rst``). Run 23 routed run 22's clock tree database
globally with 20 rip-up rounds and stopped in repair on the routes, and
run 23b with ten rounds and no repair, then went on to detailed routing.
Run 24 is the flow from synthesis in ``build/wcb_top``, stopped after its
global route, whose row gives the stage's report on the routes of ten
rounds. The grt rows give hold at FF with propagated clocks.

Run 25 is the flow from synthesis again, on a new machine, with two rows
of cuts in the via stacks onto the slices, ``scan_en`` bounded by 7 ns
(withdrawn afterwards, since ``signoff`` allows at most one core period)
and the clock balance on the global routes (``runs/top_run25.rst``). Its grt
row gives the figures after that balance, with no repair on the routes.

Run 26 took the one-row halo, dropped the rows beside the notch, widened the
top's M5 straps and gave ``scan_en`` a tree of its own, and was stopped at
global routing (``runs/top_run26.rst``). Its grt row gives the figures on
the routes before the balance, since repair on the routes stopped the stage.

Run 27 put one buffer for each inbound broadcast bit at the hub's right end
and was stopped at global routing (``runs/top_run27.rst``). Its grt row gives
the figures after the balance on the routes.

Run 28 spread those buffers along the gather channel and set a transition
limit before the placement stage's repair, and was stopped at global
routing (``runs/top_run28.rst``). Its grt row gives the figures after the
balance on the routes.

Run 29 put the broadcast buffers in the channel between slices 1 and 2 and
was stopped at global routing (``runs/top_run29.rst``). Run 30 is the first
run with IN1 in three copies, on the views of slice run 30, with full global
routes on the route view of the slice (``runs/top_run30.rst``). Its placement
is timing-driven only, and its grt row gives the figures after the balance
on the routes.

Run 31 fed the channels' edge rails (no halo around the slices in the grid)
and legalized the repaired placement with a site of padding on each side of
every cell; trial 31b used two sites, under ``build/wcb_top_b``
(``runs/top_run31.rst``). Run 31's route row counts the router's violations
after its second round, where it was stopped.

Runs 32 to 36 keep 15% of each layer back in the global route
(``runs/top_run32.rst``). Run 32 holds IN1 in one copy for each slice column
and the release read pointer in eight copies, run 33 adds the feed's column
buffers (under ``build/wcb_top_b``), and run 34 the risers of the left
gather and the release cells lifted into their strip. Run 34's route row
counts the router's violations after its fifth round. Run 35 stopped in its
global route stage with EST-0104 after repair on the routes, which now runs
as a stage of its own. Run 36 moves the inbound control pins to the hub's
lower edge and lifts the read pointer's copies too; its repair row gives the
figures after that stage.

Run 37 is the flow from synthesis on a new machine, on the views of the
rebuilt slice (``runs/top_run37.rst``). The repair and fix stages build the
global router's grid on the route view, and the outputs of the right
half's gathers get risers in the release strip. Its global route is the
first of the top without overflow, and its route row counts the router's
violations after its fifth round. Trial 37x, on slice models from the
slice's global routes, has no row.

Run 38 is the flow on the views of slice run 31, with the inbound pins on
both inner edges of the notch (``runs/top_run38.rst``). Its final row is
the extraction of the route stage's database, which was judged by sign-off
without the fix stage. Row 38f is the fix stage on run 38's routed
database, judged by a whole sign-off in a later session, with the router's
violations after its route. Trial 38t (slice views from the slice's
placement and global routes) has no row.

Run 39 deals the IN1 copy flops over several heights and groups clock taps
by channel row (``runs/top_run39.rst``). It starts from run 38's grid
database. Its final row is the extraction after the fix stage and the
trim, as the trim's session reads it, with the fix stage's router
violations; it was judged by a whole sign-off.

Run 40 is the top flow of ``make signoff`` from a clean clone of commit
daa48f0, with every stage made anew (``runs/clean_checkout.rst``). Its
scripts are run 39's, with the grid's via stacks limited to seven rows
(commit ba8f2d9) and the trim's single read of the RVT buffer views, and
synthesis, floorplan and grid are made anew from the slice views of the
clean run. Its grt row is after the clock balance; its final row is
the trim's, with the fix stage's router violations.
