sde_top placement after the word-order change
=============================================

The word-order loop was cut at its winner register and the deficits were
widened from 14 to 15 bits, because the 14-bit form wrapped on legal
headers and gave wrong words. The top was then synthesized and placed again
from a clean checkout (``make top-place``, four threads, 23.6 minutes), on
views of the partition's placed database.

The report (slow corner, placement parasitics, ideal clocks)::

    setup wns -2.264 ns  tns -302.2 ns
    hold  wns 0.013 ns
      clk      worst setup slack -1.302 ns
      clk_axi  worst setup slack -2.264 ns

    Startpoint: u_router.queue_read[1]$_DFFE_PN0P_
    Endpoint: u_router.credit[11][3]$_DFFE_PN0P_       -1.302   slack (VIOLATED)
    Startpoint: u_router.u_order.fresh$_DFFE_PN1P_
    Endpoint: u_router.u_order.value[7][10]$_SDFFE_PP0P_  -1.244   slack (VIOLATED)

Diagnosis:

* The select loop itself now meets. The stall decision of the new
  fallback handling (``fresh`` to the deficit enables) and the credit
  update, which decodes the engine of the word that the router sends from
  the header queue's read pointer, are the long paths. Both need another
  register stage in the RTL; the order and the credit rules stay as they
  are.
* The clk_axi figure is a path from ``rst_n`` through the reset
  synchronizer's test-mode bypass and the new ready gate to
  ``s_axi_arready``. It exists only in the flow SDC, which leaves
  ``test_mode`` free; the func mode holds ``test_mode`` at 0 and cuts it.

The top misses the -0.42 ns placement target by 0.88 ns. The previous run
(-0.326 ns) was on the 14-bit RTL, whose order was wrong for some legal
headers, so it does not stand as a result.
