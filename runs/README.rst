Runs
====

``runs.csv`` has one row for each run of the flow that was kept, named by
level and number, and one for each sign-off run and each run of the
project's own checks. The ``stage`` column names the report that the
figures come from: ``3_place`` (``build/LEVEL/reports/3_place_figures.txt``,
setup and hold at the slow corner with ideal clocks), ``4_cts`` and
``5_1_grt`` (with the tree, on estimated and global-route parasitics),
``5_2_route`` (the router's violations), ``6_final`` (extracted
parasitics), ``signoff`` (the ``signoff run`` of the level) and ``own
checks``. A figure that a run did not produce reads ``not measured``,
``not routed`` or ``not recorded``.

Each record (``.rst``) explains a run that changed the flow, the
floorplan or the RTL, or that decided something, failed runs too. The
pictures ``LEVEL_place.png`` come from ``make image-LEVEL``
(``flow/lib/image.tcl`` and ``flow/lib/image.py``): grey logic, orange
buffers and inverters, green flops, magenta clock gates, blue macros and
red pins. The pictures ``LEVEL_final.png`` are drawn from the final GDS by
``make picture-LEVEL``; each record or the README names the build that
they show.
