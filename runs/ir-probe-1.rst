ir-probe-1: the top's grid against the partitions' current, before placement
============================================================================

Why the west slices dropped 4.16% in run top-14 where the east ones dropped
1.25%, with the same via counts into each: signoff's IR solver (OpenROAD's)
joins each partition's whole current at the partition's centre, and each
of the 18 M6 supply pins of a slice is fed from that point. The top's
grid was read at those points (the voltage file of run top-14's ir check):

.. code-block:: text

   u_slice1 (west)  200.88,  52.83   0.670904 V   nearest M7 VDD strap 2.7 um away, nearest bumped M9 strap 18 um
   u_slice0 (west)  200.88, 204.11   0.671007 V
   u_slice2 (east)  370.90, 204.11   0.691257 V   nearest M7 VDD strap 0.2 um away, a bumped M9 strap 0.6 um
   u_slice3 (east)  370.90,  52.83   0.691730 V

Probe: ``scripts/probes/ir_partitions.tcl`` (OpenROAD's solver with the
slices at 54.6 mW, the walker at 20.2 mW and each register file at 4 mW,
the top's own cells left out, fed at the points that
``scripts/bump_sources.py`` writes for the grid), one thread a solve, on
run top-14's routed top and on grids built by pdngen on run top-15's
floorplan:

.. code-block:: text

   grid                                               VDD      VSS     west / east slice, VDD
   top-14 (core M7 at 10.8 um, mesh at 12.5 um)       4.14%    -       0.6710 / 0.6918 V
   partitions' own M7 at 5.4 um, mesh at 12.5 um      3.03%    3.28%   0.6788 / 0.6900 V
   the same, mesh at 6.25 um                          1.96%    2.05%   0.6863 / 0.6928 V
   the same, mesh at 4 um                             1.37%    1.45%   0.6904 / 0.6949 V

The first row repeats signoff's figure for run top-14 (4.16% with the top's
own cells), so the probe reads the grid as signoff does. The straps over
the centres alone moved the west slices from 4.14% to 3.03% and the east
ones from 1.18% to 1.43%: the rest of the drop lies in the M8 and M9 mesh
between the centres and the bumped straps. M8 and M9 carry no signal at
the top (it routes up to M7), so run top-15 takes the 4 um mesh, a VDD
and a VSS strap of 1.6 um every 4 um (``flow/rmu_top/pdn.tcl``), and the
partitions' own M7 grids. The feed points for signoff were written again
from that grid (1,100 VDD and 880 VSS points). The probe judges grids
against each other only; signoff's ir check on the routed layout decides.
