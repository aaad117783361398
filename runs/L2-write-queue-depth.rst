L2: three write-queue entries and a registered select
=====================================================

Synthesis of the partition at each accepted write-queue depth gave:

.. list-table::
   :header-rows: 1

   * - ``WQ_DEPTH``
     - Cells
   * - 1
     - 17,642
   * - 2
     - 20,740
   * - 3
     - 23,985

Depth 3 is nearest the planned 25,000 cells and became the default. A
chain then holds 960 partition flops, and with the top's segment a chain
comes to 1,168 flops against the limit of 1,200.

The readout's bank select is now computed a cycle ahead and kept in four
flop copies of 32 loads each, and the bitmap lookup takes a one-hot offset
register instead of a decoder.

.. list-table::
   :header-rows: 1

   * - Figure
     - L1
     - L2
   * - setup WNS, placed / routed estimate
     - +59.3 / -2.4 ps
     - +123.5 / +122.8 ps
   * - bank read path into ``ifft_data``, routed estimate
     - -2.4 ps
     - +329.0 ps
   * - bitmap lookup path, placed
     - +62.1 ps
     - +234.0 ps
   * - global-route overflow
     - 3 tracks
     - 5 tracks (tightest 121%)

The worst path is now the same-cycle ``ifft_ready`` input (518 ps budget)
into the next-select logic, +123.5 ps.
