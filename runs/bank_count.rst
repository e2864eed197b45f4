Bank count
==========

The first synthesis of the full RTL at the planned twelve banks gave 45,736
logic cells with buffers and ties aside (1,980 buffers, 14 ties, 7,966
registers). Each bank adds about 3,160 cells: the lane with its multiply-add and
factor table synthesizes to about 2,500 cells and its queue of eight entries to
about 490. A trial at ten banks gave 39,409.

.. list-table::
   :header-rows: 1

   * - Banks
     - Logic cells
     - Against 31,000
     - Spread-scene points per 1,000 cycles
   * - 12
     - 45,736
     - +47%
     - 663
   * - 10
     - 39,409
     - +27%
     - 583

Ten banks come nearest 31,000 within the accepted range of 10 to 14, so
``BANKS`` is 10. The design stays 27% over the planned size with every unit at
full function. The throughput run still meets its goal of 500 at ten banks, with
a queue depth of eight, so the depth was kept. The placed count, with the clock
tree, hold buffers, ties and port buffers, is in :doc:`clock_match`.

Synthesis ran at the slow corner with the project's constraints
(``make synth``). The counts come from its cell report.
