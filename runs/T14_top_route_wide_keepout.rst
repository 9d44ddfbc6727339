T14: top detailed route with the keep-out grown by the wide-metal spacing
=========================================================================

T13's detailed route ended on one M4 wire within the wide-metal spacing of the keep-out. T14 reran the top's route
stage of d979f36 from T12's global route database (built on C09's views) at 14 threads, with nothing else of size
beside it: each keep-out obstruction on M4 to M6 grown by the wide-metal spacing before its edges move to the
tracks, the router stopped at its thirtieth pass, and the repair step as a stage of its own.

Router
------

The stage started at 07:25. Its log, read 2 h 38 min in, held these violation counts after each pass, in order::

   45,801  13,539  12,723  1,494  385  204  141  106  106   93
       77      76      76     43   42   42   23   23   20   18
       18       8       7      7    7    7    7    5    4    4
        4       2

against T13's 1 after pass 30. The router still ended with markers; what the last two were and where they lay
was not read, so whether the growth cleared T13's marker is not known.

End of the run
--------------

The session ended before the repair step's result was read, and the build folder that held the router's database
and its report did not survive it. No routed top exists from T14, and the repair step has not yet been seen to
end on the top.

Next
----

Both levels rebuilt from synthesis: the partition with C09's flow and thread counts, then the top's placement,
tree, global route and the route stage of d979f36 on the partition's routed views (run T15).
