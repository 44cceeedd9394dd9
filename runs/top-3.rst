top-3: the page-table port across the walker
============================================

With twelve chains of the top's own flops (956 each), soft blockages in the
channels and the bounded report, the top placed with setup met at SS except
two scan inputs of a slice (-2.2 ps), but global routing left 68,200 units
of overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1177107        326675           27.75%             9 /  0 / 13757
   M3             1538201        361813           23.52%             0 / 23 / 30310
   M7              734827          5125            0.70%             0 /  8 / 2368
   Total          6509589       1224487           18.81%            35 / 46 / 68200

Most markers lie over the walker, on ``ptw_rsp_data`` and on the nets of the
port buffers:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:ptw_rsp_data[64] net:net287 net:net293 net:net322 ...
       comment: capacity:0 usage:8 overflow:8

The walker sat flush with the east edge, so the buffers that the flow puts
at every top port found rows only west of the walker. Every ``ptw_`` net then
ran from its east port across the walker to its buffer and back, and no
horizontal layer of the top crosses a partition (M7 runs north to south).
The walker now stands 6 um in from the east edge, over a strip of rows for
those buffers, and the ``s_axi_`` pins start 4 um east of the channel, where
they had pulled AXI logic into it.

Left open in this run: 9 logic cells in the channels (four tie cells and
four OR gates at the north end of the east channel, and the first stage of
the reset synchroniser, which sits by ``rst_n`` in the middle channel).
