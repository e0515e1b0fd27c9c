Run 02: first placement
=======================

The trial netlist at 56 lanes (47,292 cells) went through the floorplan, the
swap to scan flops (11,504 flops), 16 chains stitched by location, and global
and detailed placement. The core was 174.6 x 145.8 um, sized from the
synthesized area, and placed utilization by the project's definition was
48.4%. Every placement check passed, and the floorplan check passed 25 of 25.

Setup at SS with ideal clocks missed by 89.3 ps (TNS -9.3 ns). The worst
paths all start at the ``rpt_tready`` input port::

    445.00  445.00 ^ input external delay
     41.84  486.84 ^ rpt_tready (in)
    ...      (buffer tree to the report FIFO's pop)
     29.44  813.76 v _083494_/CON (FAx1_ASAP7_75t_L)
     42.20  855.96 ^ _083496_/CON (FAx1_ASAP7_75t_L)
     31.64  887.60 ^ _083499_/Y (XOR2x1_ASAP7_75t_L)
      0.02  910.92 ^ u_search/fifo_count[2]$_SDFF_PP0_/D
    -89.30  slack (VIOLATED)

The report FIFO popped straight from the pin, so the pin reached about 70
enables and the FIFO's count adder within the 376 ps left after the port
budget. The next group, at -22.5 ps, ran from the APB bridge's holding
registers through the sequencer's read decode, on a crossing bounded to one
core period.

Fixes that followed: the report port gets an output stage so that
``rpt_tready`` reaches only the port registers, and the core side of the bridge
captures the held address and data before decoding them.
