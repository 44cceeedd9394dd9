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
