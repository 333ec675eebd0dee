Bedrock-MLSE design review
==========================

The plan was reviewed before design work began by reviewers who had no part in
it and worked only from the requirements and the plan. Each finding below comes
with the case that fails, and each fix is now part of the specification. A
second round looked at three cases that the fixes left open.

"Passes" for a testbench run refers to the RTL through the sign-off command's
bench group, which passes all seven runs. Layout results come from the routed
macro runs recorded in ``runs/``. "Not run yet" means that the test or run is
planned and has no result yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - At 16 tiles with beats ``n`` and ``n+48`` exactly 56 cycles apart, the next
       segment's last beat reaches a tile while its forward unit is on step 54.
       A "forward unit busy" test drops every second segment at a legal rate,
       halving the output and setting ``err_overrun``.
     - serious
     - A tile accepts a segment whose last beat comes at least 56 cycles after
       the last beat of its previous accepted segment.
     - Testbench runs ``workload`` (exactly 48 beats in 56 cycles, 768 symbols per
       56 cycles, no drop) and ``overrun`` (one beat over the rule). Passes.
   * - R2
     - With ``h0 = h1 = 63``, tail taps at 30, six older decisions at +3, the
       transition -3 to -3 and ``x = 127``, the format gives BM 35 but a tail
       saturated on its own gives 6. With every tap at +63 the two give 63
       and 6.
     - serious
     - Carry ``G = sat10(h1*L(s') + tail)`` in the loop and in ``tail_store``, and
       ``P = x - h0*L(s)``. Any ``|G| >= 512`` gives BM 63 either way, so the
       saturation is exact. The store holds 47 entries of 40 bits (1,880 bits).
     - Testbench run ``saturation`` (every tap at +63, every tap at -64, tails of
       exactly +512 and -512, and this case's taps) against the model. Passes.
       The exact case cannot arise: with these taps no survivor holds six
       older +3 decisions, because the 3 to 3 metric saturates first and ties
       go to the lower index. The run instead requires the wider condition,
       branches where saturating the tail alone would change the metric
       (1,929 in the run).
   * - R3
     - At the full rate the next forward pass leads the backward pass by about
       two cycles. With one write stage and no prefetch the tail store entry is
       overwritten one cycle before it is read, and the metric store has zero
       slack.
     - minor
     - Each store has a stated write delay and read prefetch (specification,
       section Store timing), and an assertion checks on every write that the
       entry was read.
     - The assertion in the RTL, which was seen to fire with the store
       direction held fixed, and the full-rate ``workload`` run. Passes.
   * - R4
     - One beat too fast (49 beats in 56 cycles), each tile drops every second
       segment. A drop looks like an input gap at the east pins, so from then
       on the decoder counts every LLR 48 symbols early until reset.
     - serious
     - A dropped segment's three beats leave in its own slot with ``out_valid``
       high and every LLR at 0. The slot is always free because last beats are
       at least three cycles apart. ``err_overrun`` still flags the drop.
     - Testbench run ``overrun``, checking the symbol count, the erasure beats
       and ``err_overrun``. Passes.
   * - R5
     - A tap write is in tile 6's chain register at reset. Tiles 0 to 5 have it
       and tiles 6 to 15 do not, so segments run on different taps by tile.
       After power-up or scan each tile holds random taps, and a masked write
       leaves the rest different.
     - serious
     - Reset returns every tap set of every tile to one default in the same
       cycle as it clears the chain valid bits. A write on the chain at reset
       is lost, and taps are written again after reset.
     - Testbench run ``reset``, with a configuration write at each chain
       position when reset comes. Passes. The sign-off command's gate
       simulation runs every testbench run on the netlists from three random
       start states and from all ones (``top_signoff_1``). Passes.
   * - R6
     - A fifth of a lane is 0.738 beats a cycle. At 13 tiles the macro sustains
       0.696, so every tile drops every second segment.
     - minor
     - Five instances a lane need 14 tiles or more (1.6% margin at 14). At 12
       or 13 tiles the chip uses six a lane. The integration notes say so.
     - Integration notes, section Instances per lane, and the ``workload`` run
       at 16 tiles. Passes.
   * - R7
     - Views written by default fold the tile's clock path of about 300 ps into
       the check arcs, where the top's 5% derate does not reach. The hop from
       tile 7 to tile 8 then reads about 14 ps optimistic at SS setup and 13 to
       15 ps off at FF hold. Views written with derates loaded are derated twice
       on the output arcs (about 21 ps pessimistic).
     - serious
     - Each corner's view is written in its own session, with no driving cell
       on ``clk``, and every path is derated exactly once.
     - Liberty agreement script at SS setup and FF hold on the first routed
       tile, then on every boundary path of tile and macro. The tile's views
       agree with flat timing of two routed tiles within 4.6 ps on every hop
       (``tile_route_2``). On the routed macro the script passes at SS, TT
       and FF, with the tile's views within 1.7 ps and the macro's within
       2.2 ps (commit d9a3c58).
   * - R8
     - At FF the chain hop from tile 7 to tile 8 has about 310 ps of clock not
       shared on each side if the paths part at the root. OCV, hold uncertainty
       and hold time need 44 ps against a data path of 55 to 64 ps, leaving 11
       to 20 ps for neighbour skew.
     - minor
     - Chain registers stay LVT at the west pins so the hop crosses a whole
       tile. The top tree is a balanced trunk whose pair buffers each drive
       two tiles, so neighbours share it down to their branch point, and
       neighbour skew at the tile clock pins is at most 10 ps at FF.
     - Flat timing of the routed macro (``top_route_2``), every hop. Passes,
       with the worst hold at FF +41.1 ps (input stage to tile 0) and +58.6 ps
       between tiles (LLR hop 7 to 8), and 1.1 ps of neighbour skew at FF.
   * - R9
     - One point source a bump at 50 um a rail gives about 1.7% drop at
       1 W/mm\ :sup:`2`, over the top's 1.5% share.
     - minor
     - Each bump is modelled as its pad on the M9 straps (about 0.8%), at a
       pitch of at most 50 um a rail. The integration notes state the model.
     - Sign-off's IR drop check at the top, with the sources in its
       configuration. Passes at 1.15% on VDD and 1.28% on VSS, with each
       tile drawing its own run's power (``top_signoff_1``).
   * - R10
     - Holding ``scan_en`` by case analysis in both modes leaves its port and
       tree untimed, and sign-off rejects an inserted enable that keeps one
       value in every mode.
     - serious
     - Shift mode leaves ``scan_en`` free and times it as an input at 10 ns, with
       its own buffer tree.
     - Sign-off timing in shift mode. The first routed macro failed hold in
       shift by 45.6 ps at SS (``scan_en`` to the output stage), the flow now
       repairs hold in shift too, and ``top_route_2`` passes (+32.5 ps SS,
       +10.4 ps FF). The tile passes in both modes in its whole sign-off run
       (``tile_route_2``).
   * - R11
     - Planned cell counts of 60,000 and 20,000 would pass a tile of up to
       90,000 synthesized cells.
     - reviewed, no change
     - The planned figure is a ceiling for synthesis settings, which alone move
       the count by half. Size is held by the tile count, set from the first
       synthesis, and from RTL freeze by the area goal.
     - Cell count of the synthesis (18,503 a tile by sign-off in
       ``tile_route_2``, about 297,000 for the macro at 16 tiles) and the
       choice of 16 tiles in ``tile_synthesis``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - At the full rate the tile's next segment starts its forward pass, and
       takes its own main tap, while the backward pass of the current segment
       still forms ``P`` with ``h0``.
     - serious
     - The backward ``h0`` is held in its own register, loaded at the end of the
       forward pass.
     - Testbench run ``config``, whose second part writes a new ``h0`` between
       segments at the full rate, so each tile sees a different ``h0`` in each
       successive segment. Passes.
   * - S2
     - The output budget of 555 ps does not say which clock edge it counts
       from. Against the clock pin, the macro's insertion of up to 595 ps would
       eat the whole budget.
     - serious
     - Port delays count from the mean clock arrival at the registers, as
       sign-off defines them. The macro's 555 ps is against the mean register
       clock, and the chip balances each instance to its insertion delay,
       which the Liberty views carry.
     - Sign-off slack of the routed macro with the tiles by their views
       (``top_route_2``). Passes, with the port registers within 15.5 ps of the
       mean arrival.
   * - S3
     - Derates in the views are either missing on the check arcs or applied
       twice on the output arcs.
     - serious
     - Output arcs are written without derates and derated at the level above.
       Setup and hold arcs are written with the derates included. Model and
       flat slack are compared at all three corners.
     - Liberty agreement at SS, TT and FF. The tile's views agree with flat
       timing within 4.6 ps at SS and FF on two routed tiles
       (``tile_route_2``). On the routed macro the agreement script passes at
       all three corners, the macro's views within 2.2 ps (commit d9a3c58).
