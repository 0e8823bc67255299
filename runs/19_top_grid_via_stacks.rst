==========================================
Runs 34 to 36: via stacks of the top grid
==========================================

Run 28's sign-off left 1,071 DRC markers, all in the power grid's via stacks.
Each rule had its own cause in the stacks that pdngen makes:

- M6.W.2 (188 markers). The stack from an M5 strap up to an M8 strap filled
  the whole crossing with the 1.6 um M8 strap, so its M6 pad was
  0.168 x 1.536 um against the 640 nm limit on the height of M6. The
  connection now takes at most eight rows of cuts on a 78 nm pitch, which
  gives a 0.168 x 0.600 um pad with 16 cuts on each via layer, 46 nm apart.
- V6.S.1-2-3 (784) and M7.W.2 (99). On the tiles' 0.288 um M6 straps pdngen
  chose the kit's wide-strap via rule, which cuts V6 as 288 nm bars. It
  widened their pitch to 0.322 um, which leaves 34 nm between bars against
  the deck's 45 nm, and four columns of bars made a 1.254 um M7 pad. The
  connection from M9 to the tiles' M6 now bars that rule and takes six columns
  of square cuts on a 114 nm pitch: 18 cuts on each of V6 and V7, 82 nm apart,
  and a 0.602 um M7 pad.

All 1,924 upper stacks were measured in the database at the floorplan before
the layout runs.

With the stacks mended and one M5 strap of each net in a vertical channel, the
top's static drop failed its 1% share in two runs (34 and 35). The worst spots
were BUFx24 clock buffers of about 33 uW at a channel's edge, about 5 um from
their strap, where 7.9 of 9.6 mV were lost along the M1 and M2 rails; the
number of cuts in the stacks made little difference. A second M5 strap of each
net, 4.584 um from the first (a pitch that still divides the tile pitch),
brings every rail in a channel within about 3.5 um of a strap of its net
(run 36).

.. table:: Top grid runs

   ======================  ==========  ==========  ==========  ==========
   Figure                  Run 28      Run 34      Run 35      Run 36
   ======================  ==========  ==========  ==========  ==========
   M5 straps a channel     1 a net     1 a net     1 a net     2 a net
   cut columns to tiles    4 (bars)    2           3           6
   top drop VDD / VSS      0.90/0.82%  1.01/1.37%  1.05/1.16%  0.61/0.64%
   tile drop VDD / VSS     0.60/0.55%  --          --          0.61/0.58%
   judged DRC markers      1,071       0           --          0
   stock DRC markers       --          66,515      --          82,911
   global-route overflow   1,407       992         --          1,853
   router markers          0           0           --          0
   setup at SS, flow (ps)  +10.8       --          --          +33.1
   hold at FF, flow (ps)   +7.1        --          --          +7.7
   ======================  ==========  ==========  ==========  ==========

Sign-off's DRC on run 36, with the default draw of windows and with
``--seed 2``, failed only on the pending row that no marker was left under:

::

   FAIL  drc          3 of 4 items passed, 3707 s
         fail pending/*: nothing fails under the pending row psd_top:drc: remove the row
         note: the deck ran on 168 of the die's 840 windows; --seed draws others
         note: 82911 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 684 s

The two draws covered at most 336 of the 840 windows. The grid repeats in
every channel and over every tile, so the stacks in the windows not drawn are
the same as those checked. The extra straps cost routing: global-route
overflow rose to 1,853 tracks, though detailed routing still ended with no
marker, and the stock markers of the rail stacks (mostly V2.M3.AUX.2, which
is not judged) rose by a quarter. These runs used the tile of run 6.
