==================
Nooksack-PSD runs
==================

Every run that decided something is listed below, newest last. Times are at
SS, 0.63 V, 100 C with 5% derates and 25 ps setup uncertainty unless a row
says otherwise. Hold is the flow's own figure at the corner named. Overflow is
the global router's, and DRC the detailed router's marker count. Each run has
a short record in this folder. A commit of ``--`` marks a trial whose settings
were taken back, and whose record gives them.

.. table:: Runs

   ===  =======  =============  ============  ========  ========  ==========  ========  ===  ==========  ===============================
   Run  Commit   Level          Stage         WNS (ps)  TNS (ps)  Hold (ps)   Overflow  DRC  Area (um2)  Record
   ===  =======  =============  ============  ========  ========  ==========  ========  ===  ==========  ===============================
   1    7bfef55  psd_tile       synthesis     -83.7     -3,137    --          --        --   1,503       ``01_first_synthesis``
   2    7bfef55  psd_top (own)  synthesis     -33       -465      --          --        --   923         ``01_first_synthesis``
   3    0d40c41  psd_tile       placement     -22.8     -2,142    +10.3 (SS)  --        --   1,684       ``02_tile_first_pass``
   4    0d40c41  psd_tile       detail route  -5.1      -70       -4.9 (SS)   4         0    1,702       ``02_tile_first_pass``
   5    fda3907  psd_tile       swap ECO      +0.4      0         +3.2 (FF)   --        0    1,689       ``03_tile_threshold_eco``
   6    c64fb9c  psd_tile       sign-off      +0.4      0         +3.2 (FF)   --        0    1,689       ``04_tile_signoff``
   7    --       psd_top        placement     -220.8    -3,967    +8.3 (SS)   14,620    --   3,645       ``05_top_crosstalk_buffers``
   8    --       psd_top        placement     0.0       0         +6.4 (SS)   9,221     --   2,161       ``05_top_crosstalk_buffers``
   9    --       psd_top        placement     -187.8    -8,322    +8.8 (SS)   4,950     --   2,175       ``06_top_channels``
   10   --       psd_top        placement     0.0       0         +8.4 (SS)   5,068     --   2,177       ``06_top_channels``
   11   --       psd_top        placement     -12.5     -13       +7.7 (SS)   4,973     --   2,141       ``07_top_repeaters``
   12   --       psd_top        placement     0.0       0         +8.4 (SS)   5,271     --   2,230       ``07_top_repeaters``
   13   --       psd_top        placement     -31.6     -58       +8.3 (SS)   6,680     --   2,248       ``08_top_channel_tracks``
   14   --       psd_top        placement     0.0       0         +8.3 (SS)   4,872     --   2,229       ``08_top_channel_tracks``
   15   --       psd_top        placement     0.0       0         +8.6 (SS)   3,921     --   2,229       ``08_top_channel_tracks``
   16   070232f  psd_top        placement     -43.6     -113      +6.7 (SS)   929       --   2,219       ``08_top_channel_tracks``
   16   070232f  psd_top        global route  0.0       0         --          929       --   2,219       ``08_top_channel_tracks``
   17   --       psd_top        placement     -25.5     -163      +9.0 (SS)   2,498     --   2,265       ``08_top_channel_tracks``
   18   --       psd_top        placement     -44.2     -94       +8.9 (SS)   1,341     --   2,269       ``09_top_final_tile_views``
   18   --       psd_top        global route  -41.0     -121      --          1,341     --   2,269       ``09_top_final_tile_views``
   19   --       psd_top        clock tree    +23.3     0         -6.5 (FF)   --        --   --          ``10_top_clock_tree``
   20   5978abb  psd_top        clock tree    +19.3     0         +5.5 (FF)   --        --   2,297       ``10_top_clock_tree``
   21   5978abb  psd_top        global route  -20.4     -20       +5.1 (FF)   1,332     --   --          ``11_top_route``
   21   5978abb  psd_top        detail route  +8.2      0         +3.6 (FF)   --        0    2,333       ``11_top_route``
   22   5978abb  psd_top        hold ECO      +8.3      0         +6.2 (FF)   --        0    2,336       ``11_top_route``
   23   5978abb  psd_top        sign-off      +16.3     0         +5.4 (FF)   --        0    2,336       ``11_top_route``
   24   --       psd_top        clock tree    -96.7     -4,814    +2.5 (FF)   --        --   --          ``12_top_shuffle_budgets``
   25   5978abb  psd_top        sign-off      +16.3     0         +5.4 (FF)   --        0    2,088       ``13_top_first_signoff``
   26   --       psd_top        detail route  +17.4     0         +7.9 (FF)   1,243     0    --          ``14_top_power_grid``
   27   1f55727  psd_top        detail route  +2.3      0         +7.4 (FF)   1,407     0    --          ``14_top_power_grid``
   28   1f55727  psd_top        sign-off      +10.8     0         +7.1 (FF)   --        0    2,088       ``15_top_signoff_new_grid``
   29   f371f8f  psd_top        report only   --        --        --          --        --   --          ``16_shuffle_budgets_by_group``
   30   2b119c7  psd_top        clock tree    +10.7     0         +5.3 (FF)   --        --   --          ``17_top_new_equalizer``
   30   2b119c7  psd_top        global route  --        --        --          2,569     --   --          ``17_top_new_equalizer``
   30   2b119c7  psd_top        detail route  +20.3     0         +7.1 (FF)   --        0    2,343       ``17_top_new_equalizer``
   31   36ba646  psd_top        shuffle ECO   +20.3     0         +7.1 (FF)   --        0    2,343       ``17_top_new_equalizer``
   32   --       psd_tile       clock tree    -12       --        --          --        --   --          ``18_tile_split_budgets``
   33   c906bae  psd_tile       sign-off      +8.8      0         +5.3 (FF)   --        0    1,746       ``18_tile_split_budgets``
   34   --       psd_top        sign-off ir   --        --        --          992       0    --          ``19_top_grid_via_stacks``
   35   --       psd_top        sign-off ir   --        --        --          --        --   --          ``19_top_grid_via_stacks``
   36   728150f  psd_top        sign-off drc  +33.1     0         +7.7 (FF)   1,853     0    --          ``19_top_grid_via_stacks``
   37   f114e1c  psd_tile       sign-off      +8.8      0         +5.3 (FF)   --        0    1,746       ``20_release_signoff``
   38   f114e1c  psd_top        sign-off      +26.6     0         +8.4 (FF)   10,607    0    2,128       ``20_release_signoff``
   39   eb5cd0f  psd_top        slack checks  +17.8     0         +7.8 (FF)   8,809     0    --          ``23_top_pin_plan``
   40   --       psd_tile       clock tree    -5.1      -24.9     +22.9 (SS)  --        --   --          ``21_tile_sample_hold``
   41   --       psd_tile       sign-off      +9.0      0         +7.4 (FF)   --        0    --          ``21_tile_sample_hold``
   42   c85a3a8  psd_tile       sign-off      +9.2      0         +8.1 (FF)   8         0    1,749       ``21_tile_sample_hold``
   43   398c661  psd_top        global route  -95.6     -550      +5.7 (FF)   8,302     --   --          ``22_top_global_route``
   44   --       psd_top        global route  0.0       0         +5.8 (FF)   9,138     --   --          ``22_top_global_route``
   45   dba9dc4  psd_top        global route  -89.6     -90       +2.0 (FF)   7,048     --   --          ``22_top_global_route``
   46   dba9dc4  psd_top        slack, ir     +14.7     0         +8.2 (FF)   --        0    --          ``22_top_global_route``
   47   --       psd_top        global route  -92.1     -188      +6.0 (FF)   9,585     --   --          ``22_top_global_route``
   48   --       psd_top        placement     --        --        --          --        --   --          ``22_top_global_route``
   49   --       psd_top        global route  -124.4    -362      +5.1 (FF)   5,298     --   --          ``22_top_global_route``
   50   --       psd_top        global route  -48.3     -141      +6.2 (FF)   7,080     --   --          ``22_top_global_route``
   51   --       psd_top        global route  -105.8    -209      +6.6 (FF)   8,029     --   --          ``22_top_global_route``
   52   da9dd96  psd_top        global route  -46.0     -46       +6.6 (FF)   6,454     --   --          ``22_top_global_route``
   53   --       psd_top        global route  -21.1     -61       +7.1 (FF)   5,028     --   --          ``22_top_global_route``
   54   da9dd96  psd_top        slack, ir     +35.4     0         +7.7 (FF)   --        0    --          ``22_top_global_route``
   55   b015975  psd_top        global route  0.0       0         +5.2 (FF)   7,616     --   --          ``25_top_tile_map``
   56   8505904  psd_top        global route  0.0       0         +6.0 (FF)   4,488     --   --          ``25_top_tile_map``
   57   --       psd_top        global route  0.0       0         +5.8 (FF)   4,375     --   --          ``25_top_tile_map``
   58   --       psd_top        global route  -155.6    -246      +6.7 (FF)   15,615    --   --          ``25_top_tile_map``
   59   --       psd_top        global route  0.0       0         +7.6 (FF)   4,806     --   --          ``25_top_tile_map``
   60   --       psd_top        global route  -53.0     -1,374    +6.3 (FF)   9,641     --   --          ``25_top_tile_map``
   61   8505904  psd_top        slack, ir     +18.2     0         +6.2 (FF)   --        0    --          ``25_top_tile_map``
   62   a4bf314  psd_tile       sign-off      +9.2      0         +8.1 (FF)   8         0    1,749       ``26_release_1_1``
   63   a4bf314  psd_top        sign-off      +18.2     0         +6.2 (FF)   4,488     0    2,141       ``26_release_1_1``
   64   1f62805  psd_tile       sign-off      +9.2      0         +8.1 (FF)   8         0    1,749       ``26_release_1_1``
   65   1f62805  psd_top        sign-off      +18.2     0         +6.2 (FF)   4,488     0    2,141       ``26_release_1_1``
   66   --       psd_top        global route  -1.5      -2        +7.0 (FF)   6,994     --   --          ``25_top_tile_map``
   67   eb5cd0f  psd_top        placement     --        --        --          --        --   --          ``23_top_pin_plan``
   68   b015975  psd_top        slack, ir     +25.4     0         +6.8 (FF)   7,616     0    --          ``26_release_1_1``
   69   fb11179  psd_tile       slack         +8.7      0         +6.1 (FF)   0         0    1,737       ``27_top_open_m6``
   69   fb11179  psd_top        slack         +28.1     0         +6.4 (FF)   31        0    --          ``27_top_open_m6``
   70   --       psd_tile       slack         +9.1      0         +6.2 (FF)   0         0    --          ``27_top_open_m6``
   70   --       psd_top        slack         +15.1     0         +7.2 (FF)   42        0    --          ``27_top_open_m6``
   71   a0da54d  psd_tile       sign-off      +8.7      0         +6.1 (FF)   0         0    1,737       ``28_release_1_2``
   72   a0da54d  psd_top        sign-off      +28.1     0         +6.4 (FF)   31        0    2,134       ``28_release_1_2``
   73   341b223  psd_top        slack         +29.9     0         +8.2 (FF)   23        0    --          ``28_release_1_2``
   74   341b223  psd_tile       sign-off      +8.7      0         +6.1 (FF)   0         0    1,737       ``28_release_1_2``
   75   341b223  psd_top        sign-off      +29.9     0         +8.2 (FF)   23        0    2,061       ``28_release_1_2``
   76   341b223  both           prereq.       --        --        --          --        --   --          ``28_release_1_2``
   77   af13b8b  both           CI            --        --        --          --        --   --          ``28_release_1_2``
   78   77020df  psd_tile       timing        +9.1      0         +4.5 (FF)   0         0    1,762       ``29_spare_cells``
   79   --       psd_top        detail route  +27.8     0         +7.4 (FF)   25        0    --          ``29_spare_cells``
   80   72a89ab  psd_top        timing        +41.3     0         +7.1 (FF)   24        0    2,180       ``29_spare_cells``
   81   --       psd_top        detail route  +12.4     0         +8.0 (FF)   37        0    --          ``29_spare_cells``
   82   997e006  psd_tile       timing        +8.7      0         +6.1 (FF)   --        --   --          ``30_views_derate``
   82   997e006  psd_top        timing        +29.9     0         +8.2 (FF)   --        --   --          ``30_views_derate``
   83   997e006  psd_top        read-back     --        --        --          --        --   --          ``30_views_derate``
   84   2bc0998  psd_top        read-back     --        --        --          --        --   --          ``30_views_derate``
   85   9b6e75e  psd_top        read-back     +22.7     0         +5.6 (FF)   --        --   --          ``30_views_derate``
   86   997e006  psd_tile       release bars  +8.7      0         +6.1 (FF)   --        0    1,737       ``32_release_1_3``
   87   --       psd_top        release bars  +41.3     0         +7.1 (FF)   --        0    2,180       ``32_release_1_3``
   88   1e6ee71  psd_tile       record        +9.1      0         +4.5 (FF)   0         0    1,762       ``32_release_1_3``
   89   1e6ee71  psd_top        record        +22.7     0         +5.6 (FF)   21        0    2,109       ``32_release_1_3``
   90   13412f7  psd_tile       sign-off      +9.1      0         +4.5 (FF)   0         0    1,762       ``32_release_1_3``
   91   13412f7  psd_top        sign-off      +22.7     0         +5.6 (FF)   21        0    2,109       ``32_release_1_3``
   92   13412f7  psd_top        DRC seed 2    --        --        --          --        0    --          ``32_release_1_3``
   93   13412f7  psd_top        DRC seed 3    --        --        --          --        0    --          ``32_release_1_3``
   94   556e614  psd_top        metal ECO     +23.2     0         +7.8 (FF)   --        0    --          ``31_metal_eco_trial``
   95   dbe0c5d  psd_top        metal ECO     +22.7     0         +5.6 (FF)   --        0    2,109       ``31_metal_eco_trial``
   96   bedc203  psd_top        ECO sign-off  +22.7     0         +5.6 (FF)   --        0    2,109       ``31_metal_eco_trial``
   97   13412f7  psd_top        DRC seed 4    --        --        --          --        0    --          ``32_release_1_3``
   98   13412f7  psd_top        DRC seed 5    --        --        --          --        0    --          ``32_release_1_3``
   99   7674fe2  both           CI            --        --        --          --        --   --          ``32_release_1_3``
   100  13412f7  psd_top        DRC seed 6    --        --        --          --        0    --          ``32_release_1_3``
   101  13412f7  psd_top        DRC seed 7    --        --        --          --        0    --          ``32_release_1_3``
   102  1e6ee71  both           release run   --        --        --          --        --   --          ``32_release_1_3``
   103  bedc203  psd_top        ECO sign-off  +22.7     0         +5.6 (FF)   --        0    2,109       ``31_metal_eco_trial``
   104  54e8865  psd_top        sign-off      +27.1     0         +7.9 (FF)   67        0    2,087       ``34_top_power``
   105  --       psd_top        sign-off      +4.2      0         +7.8 (FF)   67        0    2,087       ``34_top_power``
   106  --       psd_top        sign-off      +20.9     0         +7.8 (FF)   67        0    2,087       ``34_top_power``
   107  --       psd_top        final rep.    +25.7     0         +7.0 (FF)   76        0    2,114       ``34_top_power``
   108  11b6ebd  psd_top        sign-off      +22.2     0         +7.8 (FF)   67        0    2,087       ``34_top_power``
   109  --       psd_top        sign-off      +16.8     0         +7.2 (FF)   20        0    2,095       ``34_top_power``
   110  9cbd1fc  psd_top        sign-off      +26.3     0         +7.8 (FF)   67        0    2,087       ``34_top_power``
   111  --       psd_top        sign-off      +23.0     0         +7.2 (FF)   20        0    2,095       ``34_top_power``
   112  --       psd_top        sign-off      +22.8     0         +7.2 (FF)   20        0    2,095       ``34_top_power``
   113  54e8865  psd_tile       sign-off      +7.6      0         +1.0 (TT)   0         0    1,818       ``36_tile_power``
   114  c5510cc  psd_tile       sign-off      +7.3      0         -0.6 (TT)   --        --   --          ``36_tile_power``
   115  c5510cc  psd_tile       sign-off      -8.1      -8        +7.9 (FF)   --        --   1,665       ``36_tile_power``
   116  c5510cc  psd_tile       sign-off      +7.6      0         +4.7 (FF)   --        --   1,663       ``36_tile_power``
   117  703bc74  psd_tile       sign-off      +2.0      0         +4.1 (FF)   --        --   1,682       ``36_tile_power``
   118  8b987f4  psd_tile       sign-off      +7.8      0         -2.8 (TT)   --        --   --          ``36_tile_power``
   119  78f3833  psd_tile       sign-off      +7.9      0         +3.7 (FF)   --        0    1,683       ``36_tile_power``
   120  54e8865  psd_tile       sign-off      +7.6      0         +1.0 (TT)   0         0    1,818       ``35_tile_power_flow``
   121  --       psd_tile       swap ECO      +6.4      0         +1.0 (TT)   0         0    1,818       ``35_tile_power_flow``
   122  26b6782  psd_tile       swap ECO      +7.5      0         +1.1 (TT)   0         0    1,818       ``35_tile_power_flow``
   123  a1c8762  psd_tile       sign-off      +6.8      0         +0.6 (TT)   --        --   1,814       ``35_tile_power_flow``
   124  2360117  psd_tile       sign-off      +6.6      0         +1.0 (TT)   --        --   1,763       ``35_tile_power_flow``
   125  60cfef6  psd_tile       sign-off      +5.9      0         +2.7 (FF)   0         0    1,751       ``35_tile_power_flow``
   126  77d6232  psd_tile       record        +7.9      0         +3.7 (FF)   --        0    1,683       ``36_tile_power``
   127  77d6232  psd_top        record        +24.9     0         +6.6 (FF)   --        --   --          ``36_tile_power``
   128  b843e4d  psd_tile       sign-off      +7.3      0         +5.7 (FF)   --        --   1,633       ``37_release_1_4``
   129  b843e4d  psd_top        views check   --        --        --          80        --   --          ``37_release_1_4``
   130  2066db9  psd_tile       record        +7.3      0         +5.7 (FF)   --        0    1,633       ``37_release_1_4``
   131  2066db9  psd_top        record        +24.9     0         +7.3 (FF)   80        --   2,168       ``37_release_1_4``
   132  0e3feb2  psd_tile       sign-off      +7.3      0         +5.7 (FF)   --        0    1,633       ``37_release_1_4``
   133  0e3feb2  psd_top        sign-off      +24.9     0         +7.3 (FF)   80        0    2,168       ``37_release_1_4``
   134  4efddfb  psd_tile       release       +7.3      0         +5.7 (FF)   --        0    1,633       ``37_release_1_4``
   135  4efddfb  psd_top        release       +24.9     0         +7.3 (FF)   80        0    2,168       ``37_release_1_4``
   136  4efddfb  psd_top        ECO sign-off  +24.9     0         +7.3 (FF)   --        0    2,168       ``37_release_1_4``
   137  c117b47  both           CI            --        --        --          --        --   --          ``37_release_1_4``
   138  c117b47  both           release run   --        --        --          --        --   --          ``37_release_1_4``
   139  c8e214a  both           CI            --        --        --          --        --   --          ``37_release_1_4``
   140  4efddfb  psd_top        DRC seed 2    --        --        --          --        0    --          ``37_release_1_4``
   141  4efddfb  psd_top        DRC seed 3    --        --        --          --        0    --          ``37_release_1_4``
   142  4efddfb  psd_top        DRC seed 4    --        --        --          --        0    --          ``37_release_1_4``
   143  4efddfb  psd_top        DRC seed 5    --        --        --          --        0    --          ``37_release_1_4``
   144  4efddfb  psd_top        DRC seed 6    --        --        --          --        0    --          ``37_release_1_4``
   145  4efddfb  psd_top        DRC seed 7    --        --        --          --        0    --          ``37_release_1_4``
   146  e2c91ea  psd_tile       sign-off      +5.8      0         +4.3 (FF)   --        0    1,659       ``38_release_1_5``
   147  e2c91ea  psd_top        global route  --        --        --          25 (20)   --   --          ``38_release_1_5``
   148  --       psd_tile       swap ECO      +7.5      0         +1.2 (FF)   --        --   --          ``38_release_1_5``
   149  --       psd_top        global route  --        --        --          32 (18)   --   --          ``38_release_1_5``
   150  --       psd_top        global route  --        --        --          20 (9)    --   --          ``38_release_1_5``
   151  --       psd_tile       swap ECO      +4.2      0         +7.0 (FF)   --        --   --          ``38_release_1_5``
   152  7427a04  psd_tile       sign-off      +5.6      0         +4.9 (FF)   --        0    1,659       ``38_release_1_5``
   153  7427a04  psd_top        global route  --        --        --          16 (13)   --   --          ``38_release_1_5``
   154  7427a04  both           record        +25.9     0         +7.6 (FF)   --        --   --          ``38_release_1_5``
   155  9b2f984  both           record        --        --        --          --        --   --          ``38_release_1_5``
   156  85d409a  psd_tile       swap ECO      +5.5      0         +4.9 (FF)   --        0    1,659       ``38_release_1_5``
   157  85d409a  psd_tile       record        +5.5      0         +4.9 (FF)   --        0    1,659       ``38_release_1_5``
   158  85d409a  psd_top        record        +23.7     0         +7.3 (FF)   --        --   --          ``38_release_1_5``
   159  9926110  psd_top        global route  --        --        --          23 (13)   --   --          ``38_release_1_5``
   160  9926110  psd_tile       record        +5.5      0         +4.9 (FF)   --        0    1,659       ``38_release_1_5``
   161  9926110  psd_top        record        +24.9     0         +7.3 (FF)   23 (13)   --   --          ``38_release_1_5``
   162  60c0cb7  both           own checks    +28.1     0         +34.1 (FF)  --        --   --          ``38_release_1_5``
   163  60c0cb7  psd_tile       sign-off      +5.5      0         +4.9 (FF)   --        0    1,659       ``38_release_1_5``
   164  60c0cb7  psd_top        sign-off      +24.9     0         +7.3 (FF)   23 (13)   0    --          ``38_release_1_5``
   165  --       psd_tile       sign-off      +5.4      0         +5.7 (FF)   --        --   --          ``38_release_1_5``
   166  --       psd_tile       swap ECO      +0.1      0         +8.2 (FF)   --        --   --          ``38_release_1_5``
   167  --       psd_tile       sign-off      +5.0      0         +5.3 (FF)   --        --   --          ``38_release_1_5``
   168  60c0cb7  psd_top        DRC seed 2    --        --        --          --        0    --          ``38_release_1_5``
   169  60c0cb7  psd_top        DRC seed 3    --        --        --          --        0    --          ``38_release_1_5``
   170  60c0cb7  psd_top        DRC seed 4    --        --        --          --        0    --          ``38_release_1_5``
   171  60c0cb7  psd_top        metal ECO     +24.9     0         +7.3 (FF)   --        0    --          ``38_release_1_5``
   172  3bb0618  both           CI            --        --        --          --        --   --          ``38_release_1_5``
   173  f114b59  both           CI            --        --        --          --        --   --          ``38_release_1_5``
   174  60c0cb7  psd_top        DRC seed 5    --        --        --          --        0    --          ``38_release_1_5``
   175  60c0cb7  psd_top        DRC seed 6    --        --        --          --        0    --          ``38_release_1_5``
   176  60c0cb7  psd_top        DRC seed 7    --        --        --          --        0    --          ``38_release_1_5``
   177  60c0cb7  psd_top        metal record  +24.9     0         +7.3 (FF)   --        --   --          ``38_release_1_5``
   178  60c0cb7  psd_tile       sign-off      +5.5      0         +4.9 (FF)   --        0    --          ``38_release_1_5``
   179  60c0cb7  psd_top        sign-off      +24.9     0         +7.3 (FF)   23 (13)   0    --          ``38_release_1_5``
   180  cc57c81  both           CI            --        --        --          --        --   --          ``38_release_1_5``
   181  60c0cb7  psd_top        SDC compare   --        --        --          --        --   --          ``38_release_1_5``
   182  60c0cb7  psd_top        metal ECO     +24.9     0         +7.3 (FF)   --        0    --          ``38_release_1_5``
   183  60c0cb7  psd_top        DRC 33 seeds  --        --        --          --        0    --          ``38_release_1_5``
   184  9e029c8  both           CI            --        --        --          --        --   --          ``38_release_1_5``
   185  5f749ec  both           list tests    --        --        --          --        --   --          ``39_metal_spares``
   186  a502d75  psd_top        metal ECO     +28.2     0         +5.6 (FF)   --        0    --          ``39_metal_spares``
   187  a502d75  psd_top        ECO sign-off  +24.9     0         +7.3 (FF)   --        0    --          ``39_metal_spares``
   188  a502d75  psd_top        equivalence   --        --        --          --        --   --          ``39_metal_spares``
   189  a502d75  psd_top        seen to fail  --        --        --          --        --   --          ``39_metal_spares``
   190  a502d75  psd_top        DRC 7 seeds   --        --        --          --        0    --          ``39_metal_spares``
   191  a502d75  psd_tile       metal ECO     --        --        --          --        0    --          ``39_metal_spares``
   192  1e24436  psd_tile       ECO sign-off  +5.5      0         +4.9 (FF)   --        0    1,659       ``39_metal_spares``
   193  1e24436  psd_top        ECO sign-off  +24.9     0         +7.3 (FF)   --        0    --          ``39_metal_spares``
   194  1e24436  both           equivalence   --        --        --          --        --   --          ``39_metal_spares``
   195  1e24436  both           own checks    +28.1     0         +34.4 (FF)  --        --   --          ``39_metal_spares``
   196  1e24436  psd_tile       seen to fail  --        --        --          --        --   --          ``39_metal_spares``
   197  ffecbc5  both           CI            --        --        --          --        --   --          ``39_metal_spares``
   198  60c0cb7  psd_top        DRC 22 seeds  --        --        --          --        0    --          ``39_metal_spares``
   199  60c0cb7  psd_top        DRC failed    --        --        --          --        --   --          ``39_metal_spares``
   200  b73e8ae  psd_top        bench         --        --        --          --        --   --          ``40_copy_handshake``
   201  e14cbd7  psd_top        sweep         --        --        --          --        --   --          ``40_copy_handshake``
   202  e14cbd7  psd_top        record        +29.2     0         +6.4 (FF)   21 (16)   --   --          ``40_copy_handshake``
   203  e14cbd7  both           own checks    +32.7     0         --          --        --   --          ``40_copy_handshake``
   204  e14cbd7  psd_top        DRC stopped   --        --        --          --        --   --          ``40_copy_handshake``
   205  2c4cbd2  psd_top        record        +28.0     0         +7.2 (FF)   16 (10)   --   --          ``40_copy_handshake``
   206  --       psd_top        mutant trial  --        --        --          --        --   --          ``40_copy_handshake``
   207  2c4cbd2  psd_tile       sign-off      +5.5      0         +4.9 (FF)   --        0    --          ``40_copy_handshake``
   208  2c4cbd2  psd_top        sign-off      +28.0     0         +7.2 (FF)   16 (10)   0    --          ``40_copy_handshake``
   209  625b588  psd_tile       sign-off      +5.5      0         +4.9 (FF)   --        0    --          ``40_copy_handshake``
   210  625b588  psd_top        sign-off      +28.0     0         +7.2 (FF)   16 (10)   0    --          ``40_copy_handshake``
   211  625b588  psd_top        SDC equiv     --        --        --          --        --   --          ``40_copy_handshake``
   212  625b588  psd_top        DRC 12 seeds  --        --        --          --        0    --          ``40_copy_handshake``
   213  d457af7  both           CI            --        --        --          --        --   --          ``40_copy_handshake``
   214  11f2507  model          loop figures  --        --        --          --        --   --          ``41_loop_tables``
   215  22ab27c  both           CI            --        --        --          --        --   --          ``41_loop_tables``
   216  625b588  psd_top        DRC 19 seeds  --        --        --          --        0    --          ``40_copy_handshake``
   217  b648764  model          loop ends     --        --        --          --        --   --          ``41_loop_tables``
   218  5ae5fed  both           CI            --        --        --          --        --   --          ``41_loop_tables``
   ===  =======  =============  ============  ========  ========  ==========  ========  ===  ==========  ===============================
