flat-3: flat timing on the layouts of slice-11, walker-14 and top-14
=====================================================================

``make -f scripts/targets/targets.mk check-flat-timing`` on the signoff
folders of runs slice-11, walker-14 and top-14: one SPEF joined across the
partition edges at each corner (2,732 nets joined, 40 port nets alone, 0
loaded nets without parasitics), the top's and the partitions' netlists,
both modes, SS and FF.

.. code-block:: text

   FAIL  flat timing of rmu_top: worst setup/hold in ps func/slow -7.5/15.9, func/fast 138.9/-6.0, shift/slow 788.3/15.9, shift/fast 884.7/-6.0 (at least 0); setup -7.5 ps in func/slow; hold -6.0 ps in func/fast; hold -6.0 ps in shift/fast
   func/slow: worst within 100 ps in u_slice2: ... setup -7.5 ps at u_slice2/sd_ack$_SDFF_PN0_/SI
   shift/fast: worst within 100 ps in top: hold -6.0 ps at u_egress.g_lane[1].u_queue.g_entry[15].data[75]$_DFF_P_/SI
   shift/fast: worst within 100 ps in u_walker: hold -1.1 ps at u_walker/u_response.line_data[473]$_DFF_P_/D

===================  ===================  ===================
figure               flat-2 (s-8/w-9/t-12)  flat-3 (s-11/w-14/t-14)
===================  ===================  ===================
setup, func SS       -33.8 ps             -7.5 ps
hold, FF             -27.5 ps             -6.0 ps
===================  ===================  ===================

The setup miss is a slice's scan input behind one of the top's long scan
nets (the slew misses of run top-14); the hold miss is the top's own, as
signoff finds it. Inside the hierarchy the walker's hold reads -1.1 ps in
shift at FF, 6.3 ps under its +5.2 ps alone, more than the 5 ps margin
that the partitions keep.
