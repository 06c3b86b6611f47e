place-9: channel fill against global-route overflow
=====================================================

Full-1 overflowed global routing at the mouths of the bank channels, and
its repair on the global routes then stalled. Before the second full pass we
read the overflow of the current RTL (5d5d808) at placement, with one pass of
the global router (no congestion rounds, no margin on M3 to M7, 8 and 6
threads, 48 s each), on place-8 and on two changed placements.

.. list-table::
   :header-rows: 1

   * - Run
     - West channel
     - East channel
     - Cells in a south west channel
     - Overflow, first pass
     - Placed WNS (ps)
   * - place-8
     - 15 um, 30% filled
     - 15 um, 30%
     - 1,985
     - 40,606
     - -279
   * - place-9a
     - 18 um, 18%
     - 15 um, 25%
     - 1,576
     - 9,912
     - -619
   * - place-9b
     - 15 um, 15%
     - 15 um, 25%
     - 1,141
     - 3,251
     - -480

.. code-block:: text

   place-8, first pass
   M3             2867117       1289766           44.98%             0 / 35 / 20833
   M5             2486266        409511           16.47%             0 / 15 / 11374
   M7             1379759        158323           11.47%             0 / 11 / 5167
   Total         12492761       3128866           25.05%            18 / 63 / 40606

   place-9b, first pass
   M3             2867117       1237693           43.17%             0 / 14 / 992
   M5             2486266        299159           12.03%             0 / 11 / 1263
   M7             1379759         91632            6.64%             0 /  9 / 416
   Total         12492886       2846445           22.78%            14 / 34 / 3251

On place-8 nearly all of the overflow was vertical, 60 to 100 um from the
south edge over the west channels of banks 2 and 3 (x 10 to 40 and 120 to
150 um), that is at the mouths through which the pins of two facing 256x128
macros leave the band. The north band had almost none. Every cell that the
channel region holds adds nets through the same mouth, so the fill is the
lever: a wider channel with more cells (place-9a) did worse than the old
width with fewer (place-9b). What place-9b left was at the east channels'
mouths, still filled to 25%.

The flow now fills the west channels to 15% and the east ones to 18%, at the
architecture's 15 um, and the second full pass starts from there.

Placed timing moved by hundreds of picoseconds between these runs, although
the RTL was the same: the worst paths were the ingress FIFO's head select
(place-9a, -619 ps) and the checker's hit compare (place-9b, -480 ps), both
wire between registers that the placer sets apart from run to run. That is
a weakness of those two paths, not a figure of the channels.
