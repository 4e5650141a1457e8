lane_full_7: the lane with pin boxes under the top's straps and split clock leaves
=================================================================================

Built outside main from synthesis at 4 threads (lane-final-5) with the
supply plan (pin boxes under M8 straps every 10 um) and the leaf split
(40 um); ``signoff run signoff/eq_lane.toml --out build/signoff/eq_lane -j 4``
ended:

::

    SIGNOFF FAIL eq_lane (not signed off): 27 passed; failed: ir

Clocks now pass (lane_full_6 failed one pin at 67.9 ps). IR: VSS 0.88%,
VDD 1.08% against 1.0%, at the clock buffer by the memories at
(101.5, 100.7) um: the lane's top row of VDD boxes (centre 103.78 um)
does not fit on its straps, which end at 103.69 um, so the nearest VDD
box lies 10 um below the memories' row. Setup +12.0 ps, hold +3.8 ps,
power 43.3 mW.
