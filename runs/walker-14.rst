walker-14: the walker with the routing ECO's slew step by the extraction
==========================================================================

Run walker-13 left two port nets over the 90 ps data slew: the routing
ECO's ``repair_design`` counted them on the extraction but sized its
buffering against estimated wires (63 ps estimated where the extraction
read 109 ps, see run walker-13). The ECO now gives each data net that the
extraction still reads over the target (90 ps less the 10% margin) a
buffer half-way between its driver and its loads
(``flow/scripts/slew_extracted.tcl``). The route stage was run again from
the tree database of walker-12/13 (unchanged), eight cores; the detailed
route and everything before the ECO repeated walker-13 exactly (the same
15 nets were found).

.. code-block:: text

   ECO slew: ptw_req_line[11] at 109.3 ps gets eco_slew_buffer_11 at (93.9, 44.6)
   ECO slew: net10111 at 93.6 ps gets eco_slew_buffer_15 at (93.4, 31.3)
   ECO: 15 new or resized cells, 15 slew buffers by the extraction, 0 clock buffers upsized, 0 added at macro clock pins
   (incremental routing: 1,219 violations, then 126, 64, 42, 42, ..., 0)
   ECO after, slow: setup 36.3 ps, hold 22.1 ps
   ECO after, fast: setup 171.9 ps, hold 5.2 ps

Signoff, full run with ``--record``, four cores, about 9 minutes. The
first run passed every check but failed on the pending slew row of
walker-13, which matched nothing; with the row removed:

.. code-block:: text

   SIGNOFF PASS rmu_walker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=9490.4 core_area_um2=9177.3 cell_area_um2=3458.6 power_mw=20.222
            setup_slack_ns=0.039643 hold_slack_ns=0.00521

==================  ================  ================
figure              walker-13         walker-14
==================  ================  ================
signoff             OPEN (electrical) PASS
setup at SS         +37.2 ps          +39.6 ps
hold at FF          +5.2 ps           +5.2 ps
data slew at SS     3 pins over 90    pass
cells               23,139            23,154
hold buffers        5.05%             5.05%
power               20.2 mW           20.2 mW
==================  ================  ================

Own checks on this run's final database with its signoff parasitics: cell
mix passes (SLVT 8.5%, hold buffers 5.05%, 2,391 cells, utilization
53.3%), clock slew passes (worst 52.9 ps at SS), all four chains shift
3,676 cycles unchanged. ECO margin counts for B0: 0 endpoints under 5 ps
of hold slack at FF, 92 data nets between 70 and 90 ps at SS (101 in
walker-13).
