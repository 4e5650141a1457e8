top-grt-8: the top's hold repaired to 20 ps
============================================

The clock plan of top-final-6, with the top's hold repair margin raised
from 10 to 20 ps at the tree stage and global route, because the
stations lost 14 ps of hold from global route to extraction there. Same
views, 5 threads, built from the floorplan to global route.

=============================  ====================  ====================
figure                         top-final-6           top-grt-8
=============================  ====================  ====================
hold repair margin             10 ps                 20 ps
tree stage setup / hold        -5.0 / -85.8 ps       -5.0 / +9.1 ps
global route setup / hold      -64.4 / +5.9 ps       -73.0 / +11.0 ps
cells after global route       7,276                 8,343
=============================  ====================  ====================

Hold met after one round. Setup misses only on scan inputs, which met
after extraction in top-final-6:

::

    endpoints worst_ps path
            3    -73.0 scan_in_i[*] -> u_lane_3/scan_in_i[*]
            8    -42.4 scan_in_i[*] -> u_estimator/scan_in_i[*]
            1     -0.6 scan_in_i[*] -> u_lane_2/scan_in_i[*]
            1     -0.4 u_reset.core_q$_DFF_P_ -> fft_align_o[*]$_SDFFE_PN0P_

The top of this pass is built with this setting.
