slice-1: first placement of the slice
=====================================

The first slice RTL went through synthesis, floorplan and placement with the
stock place stage, which repairs slew and capacitance but not setup. The
placed slice missed setup by 221 ps at SS over 2126 endpoints:

.. code-block:: text

   u_table.g_entry[9].stored_key[5]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)  931.43 1152.61 -221.18 (VIOLATED)
   [INFO RSZ-0094] Found 2126 endpoints with setup violations.

The worst paths start at the S1 operation select (``fill_ready``), pass the
key multiplexer, the 42-bit key compare of all 32 search-table entries, the
hit reduction and the allocation, and end on the load enable of
``stored_key`` (42 flops an entry, a BUFx24 with fanout 47). That is about 26
cells, and a run of five BUFx2 repeaters that placement put between the
select and the key multiplexer.

We made two changes:

* Setup repair after detailed placement (``flow/scripts/place_repair.tcl``),
  on the worst tenth of the failing endpoints, so that a level is judged on
  repaired timing. On this netlist a full repair reached -54 ps after 950
  passes (stopped by hand).
* The path was reported to the RTL owner. The next revision of the slice
  RTL placed at -5.3 ps with the same kind of worst path, from the S1 select
  (``fill_sent``) through the key compare to ``stored_key`` (24 cells).

==================  =========  ===========================  =========
figure              slice-1    slice-1, repair (stopped)    slice-2
==================  =========  ===========================  =========
setup WNS (SS)      -221.2 ps  -53.9 ps                     -5.3 ps
setup TNS           -382 ns    -27 ns                       -0.06 ns
cells               23,101     23,101                       20,458
utilization         53.1%      53.1%                        49.6%
==================  =========  ===========================  =========

Hold and the clock tree were not run; hold figures at placement use ideal
clocks and are not judged.
