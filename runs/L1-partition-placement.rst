L1: first placement of the partition
====================================

The partition was synthesized at ``WQ_DEPTH`` 2 (20,740 cells, 6,520
flops, 890 inferred clock gates) and placed on the planned floorplan: core
149.5 x 194.4 um, the eight banks in four columns facing two 41.3 um
channels. Eight scan chains of 815 flops were stitched by location.

At placement the functional setup slack was +59.3 ps, but a trial global
route read -2.4 ps on one path::

  u_readout.pending_read_ptr -> (decode, 3 buffers of 42 to 45 loads) -> ifft_data[*]

The readout's bank select was decoded from a pointer in the same cycle as
the 128-bit output mux. The next path (+62 ps) was the 273-bit bitmap
lookup behind a 5-to-32 decoder. Both causes are in the RTL, so the fix went
there (run L2). Three gcell edges at bank 3's address pins were over
capacity.
