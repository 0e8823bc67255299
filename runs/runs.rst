==================
Nooksack-PSD runs
==================

Every run that decided something is listed below, newest last. Times are at
SS, 0.63 V, 100 C with 5% derates and 25 ps setup uncertainty unless a row
says otherwise. Hold is the flow's own figure at the corner named. Overflow is
the global router's, and DRC the detailed router's marker count. Each run has
a short record in this folder.

.. table:: Runs

   ===  =======  =============  ============  ========  ========  ==========  ========  ===  ==========  =========================
   Run  Commit   Level          Stage         WNS (ps)  TNS (ps)  Hold (ps)   Overflow  DRC  Area (um2)  Record
   ===  =======  =============  ============  ========  ========  ==========  ========  ===  ==========  =========================
   1    7bfef55  psd_tile       synthesis     -83.7     -3,137    --          --        --   1,503       ``01_first_synthesis``
   2    7bfef55  psd_top (own)  synthesis     -33       -465      --          --        --   923         ``01_first_synthesis``
   3    0d40c41  psd_tile       placement     -22.8     -2,142    +10.3 (SS)  --        --   1,684       ``02_tile_first_pass``
   4    0d40c41  psd_tile       detail route  -5.1      -70       -4.9 (SS)   4         0    1,702       ``02_tile_first_pass``
   5    fda3907  psd_tile       swap ECO      +0.4      0         +3.2 (FF)   --        0    1,689       ``03_tile_threshold_eco``
   6    c64fb9c  psd_tile       sign-off      +0.4      0         +3.2 (FF)   --        0    1,689       ``04_tile_signoff``
   ===  =======  =============  ============  ========  ========  ==========  ========  ===  ==========  =========================
