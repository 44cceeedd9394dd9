flat-4: flat timing on the layouts of slice-11, walker-14 and top-16
=====================================================================

``make -f scripts/targets/targets.mk check-flat-timing`` on the signoff
folders of runs slice-11, walker-14 and top-16: one SPEF joined across the
partition edges at each corner (2,733 nets joined, 40 port nets alone, 0
loaded nets without parasitics), the top's and the partitions' netlists,
both modes, SS and FF.

.. code-block:: text

   FAIL  flat timing of rmu_top: worst setup/hold in ps func/slow -43.8/20.6, func/fast 154.7/-2.2, shift/slow 774.5/20.6, shift/fast 873.1/-1.9 (at least 0); setup -43.8 ps in func/slow; hold -2.2 ps in func/fast; hold -1.9 ps in shift/fast
   func/slow: 4 setup and 0 hold endpoints fail
   func/slow: worst within 100 ps in u_slice2: ... setup -43.8 ps at u_slice2/u_queue.ring_data[0][105]$_DFFE_PP_/SI
   func/slow: worst within 100 ps in u_slice3: ... setup -12.9 ps at u_slice3/res_hdr[7]$_DFF_P_/SI
   func/fast: worst within 100 ps in top: hold 2.8 ps at u_egress.g_lane[1].u_queue.g_entry[0].data[3]$_DFF_P_/SI
   func/fast: worst within 100 ps in u_walker: hold -2.2 ps at u_walker/u_response.line_data[485]$_DFF_P_/D
   shift/fast: 0 setup and 26 hold endpoints fail
   shift/fast: worst within 100 ps in u_walker: hold -1.9 ps at u_walker/u_response.line_data[485]$_DFF_P_/D

===================  =======================  =======================
figure               flat-3 (s-11/w-14/t-14)  flat-4 (s-11/w-14/t-16)
===================  =======================  =======================
setup, func SS       -7.5 ps                  -43.8 ps
hold, FF             -6.0 ps (top)            -2.2 ps (walker)
===================  =======================  =======================

The setup misses are the first scan flops behind the slices' scan inputs
that signoff finds at the top (run top-16: -20.8 ps at the partition pin,
read there with the slice's timing view): the scan ports in the middle
channel and the stacked repair buffers behind them. The top's own hold
now passes flat (+2.8 ps). Inside the hierarchy the walker's hold reads
-2.2 ps at FF (26 endpoints in shift), against +5.2 ps alone, more than
the 5 ps margin that the partitions keep; the cause of the difference was
not read in this run. A walker change would rebuild the top, so it stays
listed.
