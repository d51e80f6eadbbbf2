Runs
====

One row per run that reached a stage. Setup figures are at SS with 5% OCV, hold at FF; records
of the runs that decided something are beside this file.

=============== ========= ================= ======== ========= ========= ========= ====== ============ ==========
run             commit    stage reached     WNS ps   TNS ps    hold ps   overflow  DRC    area um2     record
=============== ========= ================= ======== ========= ========= ========= ====== ============ ==========
slice64         919a956   global placement  -19.6    -385      --        --        --     7,858 synth  slice_place_64
top_synth       e178368   synthesis         --       --        --        --        --     4,718 synth  top_synth
slice48         e48918c   global placement  -21.7    -270      --        --        --     7,379 synth  slice_cts_48
slice48         694880d   clock tree        -10.9    -29.7     repaired  --        --     +6.6%        slice_cts_48
slice48         694880d   global route      --       --        --        11,785    --     --           slice_route_48
slice48b        9803d43   global placement  -15.1    -267      --        --        --     --           slice_route_48b
slice48b        9803d43   clock tree        +0.04    0         repaired  --        --     +6.2%        slice_route_48b
slice48b        9803d43   global route      --       --        --        1,023     --     --           slice_route_48b
slice48b        cf9acfa   global route      +0.115   0         repaired  0         --     +0.7%        slice_route_48b
slice48b        cf9acfa   detailed route    -19.4    -230      +4.7      0         0      6,379        slice_route_48b
slice48c        9b827b5   global placement  --       --        --        --        --     7,405 synth  slice_route_48c
slice48c        9b827b5   clock tree        -24.8    --        repaired  --        --     --           slice_route_48c
slice48c        9b827b5   global route      -27.6    -640.7    repaired  0         --     --           slice_route_48c
slice48c        9b827b5   detailed route    -33.0    -757      --        0         0      --           slice_route_48c
slice48d        210936d   clock tree        stopped  --        --        --        --     7,491 synth  slice_route_48c
top_r1          ebb98aa   placement         -662     -2341130  --        --        --     5,808        top_route_1
top_r2          25c76a8   global route      +5.3     0         +10.0     0         --     6,641        top_route_1
top_1           aa0a2c3   global route      +3.7     0         +9.6      0         --     6,627        top_route_1
slice48e        15a5ed5   clock tree        stopped  --        --        --        --     7,460 synth  slice_route_48f
slice48f        9dd074c   clock tree        -18.7    -470.6    repaired  --        --     +6.7%        slice_route_48f
slice48f        9dd074c   global route      -23.5    -522.1    repaired  0         --     --           slice_route_48f
slice48f        9dd074c   detailed route    -14.3    -217.5    -2.5      0         0      7,482 synth  slice_route_48f
top_2           0103fe8   detailed route    -867.7   --        -37.9     0         0      --           top_route_1
top_2           0103fe8   sign-off          -867.7   -867.7    -37.9     --        2,444  --           top_route_3
slice48g        84a7785   clock tree        -157.4   -36,262   repaired  --        --     +7.1%        slice_route_48g
slice48g        84a7785   global route      +2.5     0         repaired  0         --     --           slice_route_48g
slice48g        84a7785   detailed route    +5.6     0         -0.3      0         0      --           slice_route_48g
slice48g        84a7785   sign-off          +5.6     0         -10.0     --        0      --           slice_route_48g
top_3           84a7785   global route      +10.2    0         +20.0     0         --     --           top_route_3
top_3           84a7785   detailed route    +25.4    0         -62.8     0         0      --           top_route_3
top_grid_4      7f6737a   floorplan (grid)  --       --        --        --        0 *    --           top_grid_4
slice48h        4e46897   clock tree        +15.3    0         +10.0     --        --     +3.6%        slice_route_48h
slice48h        4e46897   global route      -93.3    -1,047.7  --        0         --     --           slice_route_48h
slice48h        4e46897   detailed route    --       --        --        0         0      --           slice_route_48h
slice48h        a0c0487   routed repair     +19.2    0         +6.4      --        0      5,892.6      slice_route_48h
slice48h        a0c0487   sign-off          +19.2    0         +6.2      --        0      5,892.6      slice_route_48h
slice48i        6e9e00b   detailed route    --       --        --        0         0      --           slice_route_48h
slice48i        6e9e00b   routed repair     +7.7     0         +2.4      --        0      --           slice_route_48h
slice48i        6e9e00b   sign-off          +7.7     0         +3.8      --        0      5,913.7      slice_route_48h
top_4a          fd26db2   global route      +1.5     0         +20.0     0         --     +0.1%        top_route_4
top_4           44ac8d5   global route      +6.5     0         +20.0     0         --     --           top_route_4
eco1_rehearsal  4866e81   ECO placement     +117.5   --        +33.0     --        --     46 cells     eco_1_2
eco2_rehearsal  4866e81   ECO placement     +9.8     --        +42.9     --        --     94 cells     eco_1_2
slice48i_eco1   71a6926   sign-off          -76.8    --        +3.8      --        0      46 cells     eco_1_2
slice48j        015700a   clock tree        +15.5    0         +10.0     --        --     --           slice_route_48j
slice48j        015700a   global route      -101.4   --        -52.9     0         --     --           slice_route_48j
slice48j        015700a   detailed route    --       --        --        0         0      --           slice_route_48j
slice48j        3609a19   routed repair     +7.5     0         +5.2      --        0      --           slice_route_48j
slice48j        3609a19   sign-off          +7.5     0         -13.4     --        0      --           slice_route_48j
slice48j        557b3fe   routed repair     +10.5    0         +5.2      --        0      --           slice_route_48j
slice48j        557b3fe   sign-off          +10.5    0         +6.5      --        0      5,945.0      slice_route_48j
top_5           3609a19   global route      -6.8     -8.9      +19.6     0         --     --           top_route_5
top_5           842919a   detailed route    +48.8    0         -36.4     0         --     --           top_route_5
top_5           842919a   sign-off          +45.8    0         -26.4     --        0      --           top_route_5
slice48j_eco1   6da16eb   ECO stage         -83.8    --        +5.2      --        0      46 cells     eco_1_2
slice48j_eco1   3b2f3ac   routed repair     +4.3     0         +8.7      --        0      118 cells    eco_1_2
slice48j_eco1   2841926   sign-off          +4.3     0         +9.0      --        0      118 cells    eco_1_2
slice48j_eco2   ca7a835   routed repair     +6.8     0         +7.4      --        0      194 cells    eco_1_2
slice48j_eco2   ca7a835   sign-off          +6.8     0         +7.4      --        0      194 cells    eco_1_2
slice48j_eco1   557b3fe   ECO stage         -99.9    --        +5.2      --        0      46 cells     eco_1_2
slice48j_eco1   557b3fe   sign-off          -99.9    --        +6.6      --        0      46 cells     eco_1_2
slice48j_eco2   557b3fe   ECO stage         -176.2   --        +19.5     --        0      94 cells     eco_1_2
slice48j_eco2   e8f1996   sign-off          -176.2   --        +2.7      --        0      94 cells     eco_1_2
slice_clean1    0a01ce0   routed repair     -12.3    --        -0.0      --        0      --           slice_clean_1
slice_clean1    0a01ce0   sign-off          -12.3    --        +4.5      --        0      5,947.1      slice_clean_1
top_6           7211357   routed repair     -98.2    -185.9    -63.7     --        0      --           top_route_6
top_5           2765780   sign-off          +45.8    0         -26.4     --        0      --           top_route_5
slice49         080b813   global route      --       --        --        58        --     7,493 synth  slice_route_49
slice49         d2424b8   global route      -136.5   -33,158   repaired  0         --     --           slice_route_49
slice49         d2424b8   routed repair     -71.4    -5,180    -42.3     --        --     --           slice_route_49
slice49         400d87f   global route      -33.0    -1,120    repaired  0         --     --           slice_route_49
slice49_eco1    5caa65d   ECO stage         -126.9   --        -21.5     --        0      43 cells     eco_1_2
slice49_eco2    5caa65d   ECO stage         -218.5   --        -26.7     --        0      96 cells     eco_1_2
top_7d          ab6520f   clock tree        --       --        repaired  --        --     --           top_cts_7
top_7d          ab6520f   global route      -12.5    --        repaired  0         --     --           top_cts_7
top_7g          2d2e984   clock tree        +26.1    --        repaired  --        --     --           top_cts_7
top_7g          2d2e984   global route      -5.5     -6.6      repaired  0         --     --           top_cts_7
slice50         f72d54c   clock tree        +15.1    0         repaired  --        --     --           slice_route_50
slice50         e1bcda2   global route      -12.7    -183.1    repaired  0         --     --           slice_route_50
slice50         e1bcda2   detailed route    -0.3     -0.3      -0.6      0         0      --           slice_route_50
slice50         e1bcda2   routed repair     +11.7    0         +7.7      --        0      --           slice_route_50
slice50         0af751e   sign-off          +11.7    0         +7.3      --        0      6,044.4      slice_route_50
slice50         18cb43d   clock pin stage   +1.6     0         +7.7      --        0      --           slice_route_50
slice50         168ff03   sign-off          +1.6     --        +7.5      --        0      6,045.0      slice_route_50
slice52         94bca0b   clock pin stage   +1.6     0         +7.7      --        0      --           slice_route_52
slice52         94bca0b   sign-off          +1.6     0         +7.5      --        0      6,045.0      slice_route_52
top_8           133ea09   clock tree        --       --        -139.7    --        --     --           top_route_8
top_8           133ea09   global route      -53.4    -175.3    repaired  0         --     --           top_route_8
top_8           133ea09   detailed route    --       --        --        0         0      --           top_route_8
top_9           af609d7   routed repair     -13.7    -13.7     +6.0      --        0      --           top_route_9
top_9           408a8d4   routed repair 2   +22.6    0         +5.5      --        0      --           top_route_9
top_9           7e846be   clock pin stage   +21.9    0         +5.7      --        0      --           top_route_9
top_9           6eaf01b   sign-off          +18.8    0         +6.9      --        0      --           top_route_9
top_10          62d1b5e   routed repair 3   +42.5    0         +4.7      --        0      --           top_route_10
top_10          62d1b5e   routed repair 5   +42.6    0         +5.2      --        0      --           top_route_10
top_10          68f3087   sign-off          +42.6    0         +8.6      --        0      --           top_route_10
top_11          fcf6860   routed repair 6   -17.9    -17.9     +2.5      --        0      --           top_route_11
top_11          fcf6860   routed repair 7   +21.0    0         +5.2      --        0      --           top_route_11
top_11          fcf6860   sign-off          +21.4    0         +8.3      --        0      --           top_route_11
top_12          ede1510   routed repair 8   +40.1    0         +3.9      --        0      --           top_route_12
top_12          ede1510   sign-off          +37.2    0         +8.3      --        0      --           top_route_12
rel2            ede1510   clock pin stage   +1.6     0         +7.7      --        0      --           release_rel2
slice50_eco1    ea7aee1   routed repair     +4.9     0         +9.6      --        0      78 cells     eco_1_2
slice50_eco1    b3c4e0e   sign-off          +4.9     0         +9.1      --        0      78 cells     eco_1_2
slice50_eco2    ea7aee1   ECO stage         -85.8    --        +9.8      --        0      --           eco_1_2
slice50_eco2    ea7aee1   routed repair     -44.6    -586.4    +6.4      --        0      --           eco_1_2
slice50_eco2    ea7aee1   routed repair 2   -44.9    --        --        --        --     --           eco_1_2
slice50_eco2    d6a3473   sign-off          -44.6    -586.4    +8.0      --        0      163 cells    eco_1_2
slice50_eco2r   68f3087   ECO stage         -75.3    --        +4.0      --        0      --           eco_1_2
slice50_eco2r   68f3087   routed repair     +10.0    0         +8.2      --        0      --           eco_1_2
slice50_eco2r   3b485ef   sign-off          +10.0    0         +9.6      --        0      156 cells    eco_1_2
slice54         70a25ef   clock pin stage   +1.6     0         +7.7      --        0      --           slice_slots_54
slice54_slots   aa91281   ECO stage         -231.9   --        +3.0      --        0      --           slice_slots_54
slice54_slots   1f81c58   ECO stage         +2.1     --        +7.7      --        0      --           slice_slots_54
slice54_slots   1f81c58   routed repair     +3.6     0         +8.6      --        0      --           slice_slots_54
slice54_slots   9da4c18   sign-off          +3.6     --        +8.6      --        0      35 cells     slice_slots_54
slice54_slots   73b79b0   sign-off          +3.6     --        +8.6      --        0      35 cells     slice_slots_54
slice54_slots   4c1bd43   sign-off          +3.6     --        +8.6      --        0      35 cells     slice_slots_54
slice54_eco1    40ed857   ECO stage         -60.5    --        +8.6      --        0      --           eco_slots_54
slice54_eco1    40ed857   routed repair     +11.9    0         +8.0      --        0      --           eco_slots_54
slice54_eco1    c1442ef   sign-off          +11.9    --        +6.7      --        0      52 cells     eco_slots_54
slice54_eco2    4c1bd43   ECO stage         -49.3    --        +2.0      --        0      --           eco_slots_54
slice54_eco2    4c1bd43   routed repair 4   +3.8     0         +6.5      --        0      --           eco_slots_54
slice54_eco2    9413b84   sign-off          +3.8     --        +5.8      --        0      140 cells    eco_slots_54
top_13          4c1bd43   detailed route    +29.7    --        -8.1      --        0      --           top_route_13
top_13          fb53ba2   detailed route    +29.7    --        -8.1      --        0      --           top_route_13
top_13          fb53ba2   routed repair     -84.2    --        -1.4      --        0      --           top_route_13
top_13          fb53ba2   routed repair 2   -151.2   --        +2.6      --        0      --           top_route_13
top_13          316e185   routed repair     -16.0    --        +1.2      --        0      --           top_route_13
top_13          316e185   routed repair 2   +4.0     --        +6.8      --        0      --           top_route_13
top_13          316e185   routed repair 3   -12.5    --        +6.8      --        0      --           top_route_13
top_13          58852de   routed repair     -16.0    --        +1.2      --        0      --           top_route_13
top_13          58852de   routed repair 2   +4.0     --        +6.8      --        0      --           top_route_13
top_14          157b1e7   detailed route    +29.7    --        -8.1      --        0      --           top_route_14
=============== ========= ================= ======== ========= ========= ========= ====== ============ ==========

\* Metal and via rules of the top's grid; the trial slice GDS, streamed from an unplaced floorplan,
left 448 front-end markers at the slices' core edges.

The routed repair rows of ``slice_clean1`` and ``top_6`` are the flow's own extraction, and the
sign-off row of ``slice_clean1`` is a run without ``--record``. The ECO rows give the worst slack of the changed paths on placement, before their nets are routed.
