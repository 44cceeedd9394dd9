b0-3 and b0-4: the walker's B0 round made smaller
==================================================

Run b0-2 changed 598 cells of the walker (288 ``repair_design`` buffers,
128 slew-step buffers, 157 hold buffers and resized cells) and its
detailed routing stopped gaining at 1,654 violations after ten passes.
``repair_design`` buffers against estimated wires and found 302 nets over
the target where the extraction read 92.

b0-3 (``make b0-rmu_walker``, four cores, on the final layout of run
walker-14): ``repair_design`` left out for the walker
(``B0_REPAIR_DESIGN_rmu_walker = 0`` in ``eco/b0.mk``), the slew step by
the extraction alone at a 5% margin (66.5 ps) and hold to 5 ps:

.. code-block:: text

   B0 before, fast: setup 166.4 ps, hold -2.2 ps
   B0 before: 18 hold endpoints under 0, 92 data nets over 70 ps, worst data slew 80.5 ps
   ECO slew: ... eco_slew_buffer_295
   [INFO RSZ-0032] Inserted 155 hold buffers.
   B0: 451 new, resized or moved cells, 901 nets to route again
   detailed routing, violations after each pass: 14374, 4581, 3069, 2214, 2111

The slew step buffered every net that the extraction read over 66.5 ps,
295 in all, most of them on the south and east port rows (``fill_key``,
``fill_entry``, ``ptw_req_line``). The routing stalled as in b0-2 and was
stopped after the fifth pass; no database. (The walker's A0 routing, from
scratch, read 11,297, 2,724, 2,553, 272 and 71 over its first five passes.)

b0-4: the slew step to the 70 ps limit itself (``B0_SLEW_MARGIN_rmu_walker
= 0``; the touch-up stage after routing swaps drivers of nets left over
69 ps) and hold to 2 ps (``B0_HOLD_MARGIN_rmu_walker = 2``):

.. code-block:: text

   [INFO RSZ-0032] Inserted 44 hold buffers.
   B0: 137 new, resized or moved cells, 274 nets to route again
   [ERROR DRT-1231] Pin u_response.line_data\[342\]$_DFF_P_/SE does not have access point

The round's handler of DRT-1231 looked for net names in the Tcl error,
which holds only the message number, so it cleared nothing and the second
routing stopped the same way. The handler now reads the router's own
output (``utl::teeStringBegin``) for the pins that it names and clears
their nets' wires (net8308, a branch of the scan enable, here); that is
run b0-5.

The smaller margins trade against flat timing: hold inside the walker
read 6.3 ps worse in flat timing than alone in run flat-3, and B0's flat
timing needs the top's B0, which has not run.
