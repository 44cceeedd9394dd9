top-2: the top placed with the scan enable as a tree
====================================================

After run top-1 the scan enable was joined after global placement as a
placed buffer tree, and ``scan_en`` and ``test_mode`` were timed from the
clock edge. The top then went through global placement, timing repair and
detailed placement. Setup repair ended with 90 endpoints over, and after
detailed placement the worst paths were the scan ports in functional mode:

.. code-block:: text

   [INFO RSZ-0038] Inserted 2193 buffers in 1251 nets.
   [INFO RSZ-0094] Found 90 endpoints with setup violations.
   scan_out[23] (output)                 470.00  474.67   -4.67 (VIOLATED)
   u_slice1/scan_in[1] (rmu_slice)       884.86  886.82   -1.96 (VIOLATED)
   scan_out[19] (output)                 470.00  471.30   -1.30 (VIOLATED)

The worst core path is within 5 ps of the 1 ns clock, so the top is placed
within the 5% of the period that the trial asks for. The AXI paths have about
300 ps to spare. The placement report's global route gives a weighted
congestion of 1.11.

What this run does not show:

* It used the RTL before the top got twelve scan chains of its own (four
  chains of about 2,870 flops here), and partition views of slices with 20
  search-table entries. Both changed after it, so the top must be placed
  again on the landed RTL.
* Its picture and the floorplan check of the top were not finished when the
  session stopped.
* Hold, slew and the clock tree are not judged at placement.

Found on the same database afterwards:

* The placer had filled both 12 um channels beside the slice columns with
  logic (406 cells other than buffers), which the floorplan calls plain. The
  channels now carry soft placement blockages outside the spine, so that only
  repair buffers go there, and the floorplan check counts the logic in them.
* Place_macro's move onto the tracks had made the middle channel 12.01 um
  wide, so the channel is now set to 11.9 um.
* The report's global route was still in its extra iterations to remove
  overflow after 20 minutes (``GRT-0102 Start extra iteration 21/50``) and
  was stopped. It is now bounded to 10 congestion iterations, and its
  overflow is recorded (run top-3).
