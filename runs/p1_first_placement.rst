P1: first full-size placement
=============================

The first synthesis of the complete RTL, with every unit and all 18 macros, gave 80,010 cells at TRACKER_DEPTH 16
(33,579 um2 of cells before scan, 25,023 flops). An earlier snapshot of the same RTL gave 82,317 cells at depth 16 and
71,845 at depth 8, or about 1,300 cells an entry. No depth in the allowed range of 8 to 32 comes near the estimate of
50,000 cells, so TRACKER_DEPTH is set to 8, the depth nearest it. The estimates of the plan were low for the memory
port (about 10,500 cells against 2,000, from its 5-entry queue of 569-bit entries and three 527-bit response
registers), the metadata cache (13,800 against 7,000) and the repack engine (5,900 against 2,500).

The outline was derived from the synthesized cell area (flops at their scan size) plus 21,466 um2 of macros at 46%:
a core of 341.82 x 227.88 um. Placement took 31 minutes on 8 threads, 18.5 of them in global placement.

Placed timing before any timing repair, from ``build/flow/reports/place_paths.txt``:

.. code-block:: text

   start unit -> end unit          endpoints   worst ps
   mem_req_ready -> u_read_tracker        56     -126.5
   mem_req_ready -> u_memory_port        568     -118.3
   u_buddy_fit -> u_repack_engine        346     -109.9
   mem_req_ready -> u_repack_engine       48     -105.5
   u_buddy_fit -> u_memory_port           17      -94.6
   u_read_tracker -> u_front_end          87      -71.9
   u_front_end -> u_register_file          9      -35.7
   u_metadata_cache -> u_metadata_cache    5      -33.6

The buddy-fit loop is not among the failing paths. The causes are in the RTL: ``mem_req_ready`` is used
combinationally by four units, the shifted line of an overflowing write goes from the shifter straight to the buffer
macro's pins, and the tracker's release select feeds the return path in the same cycle. The next RTL revision
registers the ready at the east edge, stages the shifted line, and registers the tracker's output, as the plan's
fallback for the return path allows. Timing repair was not run at this placement, and the clock tree, routing and
hold were not reached.
