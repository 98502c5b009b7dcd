Slice route
===========

The slice with one coefficient copy a lane (run ``slice_clock_tree``) was
routed globally and in detail on M2 to M6, with M1 for pin access, at a
layer adjustment of 0.25.

Global routing ended with no overflow (31.96% of the resources in use). It
first read -40.5 ps at SS, 621.9 ps of TNS, since the estimate with routes is
longer than the placement estimate. Before the global route, 122 buffers of
chains that setup repair had strung along side loads were taken out, and the
repair after the global route sized and cloned without buffering. That left
+0.1 ps of setup at SS and +25.9 / +10.0 ps of hold at SS and FF.

Detailed routing took 46 minutes on 10 threads, with a peak of 16.5 GB, and
ended with no violations.

==============  ==========  =======
iteration       violations  minutes
==============  ==========  =======
0               12,302      13.3
1               1,504       15.6
2               941         10.0
3               28          4.7
4 to 6          3           1.3
7               0           1.1
==============  ==========  =======

On the extracted routes (the platform's RC rules, one set), the slice has
+96.5 ps of setup at SS and +312.5 ps at FF, and misses hold by 25.5 ps at SS
and 22.7 ps at FF, on 213 endpoints. The ECO stage was tried on the routed
database: hold repair added buffers, 337 nets lost their wires, and the
incremental global route reported congestion. The detailed route that
followed reopened every net of the slice (1.1 million violations at 80% of
its first pass) and was stopped. The ECO stage now runs no repair round, so
the routed database goes to ``final`` with its hold misses, and they stand in
the pending list.

The clock, global route and detailed route databases were made by versions
of the ``clock`` and ``groute`` scripts that differ from the committed ones
only in steps that act at the top (the SRAM clock pins, port buffers,
buffering in repair) and in the displacement limit of one legalization.
They were taken over for this pass, and a clean build runs them again.
