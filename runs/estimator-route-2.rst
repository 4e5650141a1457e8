estimator-route-2: detailed route of estimator-grt-6 on 8 threads
=================================================================

``make route-estimator`` on commit 9910ee6, from estimator-grt-6's global
route (no repair, one congested cell allowed), at the estimator's pinned
8 threads. The router's violations by iteration, and each iteration's
elapsed time in minutes (``build/estimator/logs/5_2_route.log``):

.. list-table::
   :header-rows: 1

   * - iterations
     - violations
     - minutes each
   * - 0 to 3
     - 20,701; 3,441; 2,682; 593
     - 19, 32, 28, 23
   * - 4 to 9
     - 312; 236; 157; 137; 100; 56
     - 13, 11, 8, 8, 8, 14
   * - 10 to 15
     - 6; 6; 3; 3; 2; 2
     - 7, 1, 17, 1, 12, 1
   * - 16 to 20
     - 1 each
     - 12, 9, 1, 5, 1
   * - 21
     - 0
     - 1

Eight threads took iterations 0 to 3 in 1 h 42 min where four took 2 h 1
min (estimator-route-1), and from about iteration 10 most of the time
goes to one or two tiles, so more threads do not help there. The route
ended clean at iteration 21, 4 h 22 min after it started, about as long
as estimator-route-1 on four threads; the repair stage found nothing to
do (``figure: router_violations 0``, 0 antenna violations).
