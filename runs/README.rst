Runs
====

``runs.csv`` has one row for each run of the flow that we kept, named by
level and number. Figures are those of the flow's report at the end of
``make place-LEVEL`` (``build/LEVEL/reports/3_place_figures.txt``): setup
and hold slack at the slow corner with ideal clocks, the overflow of a
global route of the placed level, and the cell area without taps. Hold is
not repaired before the clock tree, and no level has been routed in
detail, so the DRC column is empty.

Each record (``.rst``) explains a run that changed the flow, the
floorplan or the RTL. The pictures ``LEVEL_place.png`` come from ``make
image-LEVEL`` (``flow/lib/image.tcl`` and ``flow/lib/image.py``) on the
last run of each level: grey logic, orange buffers and inverters, green
flops, magenta clock gates, blue macros and red pins.
