Channel overflow
================

Global routing of the first layout at twelve banks overflowed by 99 tracks on 94
gcell edges, mostly on Metal3 (53) and Metal2 (22), at the mouths of the lane
channels where each lane's buses turn from the channel into the spine. The
global-route adjustments then were 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5.
The demand over the whole die was low (about 14% of the resources), so the
overflow came from the adjustments taking too much of the tracks beside the
SRAM corners. Adjustments of 0.1 on every layer gave no overflow, and detailed
routing then finished with no violation.

After the accept loop was restructured (run 8), the same flow left one track of
vertical overflow at a single gcell:

.. code-block:: text

   violation type: Vertical congestion
       srcs: net:_00144_ net:clknet_0_clk_core net:net10919 net:net9939
       comment: capacity:5 usage:6 congestion:1
       bbox = (1951.2000, 820.8000) - (1958.4000, 828.0000)

The gcell lies just below bank 7's pin edge. More rip-up rounds (150 in place of
50) left it. A pin-side halo of 8 um in place of 4 moved the overflow to the
corner of bank 6 at the mouth of east channel 1 (capacity 18, usage 19), among
that lane's read-data nets. Most lane registers sit in their channels, but every
bank's queue and part of each lane sit in the spine, so about a hundred nets of
each lane cross the channel mouth beside the macro's corner.
