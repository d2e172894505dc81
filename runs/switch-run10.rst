.. Written by tb/switch/report.py from the runs in build/switch_sim/SS, build/switch_sim/FF

Clock switch simulation of run 10
=================================

Netlist ``build/eco/handoff/pdcch.v`` (sha256 581943a1), delays from ``build/eco/route/2_finish.odb`` with ``build/eco/handoff/pdcch.spef``, case ``tests/cases/windows.txt``, seed 1.

At SS the SDF gave 199,495 cells, 4,527,751 path delays, 649,572 of 649,758 wire delays (0 unresolved) and 1,124,108 timing checks, and the 14 macros were timed at their pins.

At FF the SDF gave 199,495 cells, 4,530,109 path delays, 649,572 of 649,758 wire delays (0 unresolved) and 1,124,108 timing checks, and the 14 macros were timed at their pins.

Phase bound
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 10 20 18 20 20

   * - Corner
     - Mux
     - Half period of A (ps)
     - Duty tolerance (ps)
     - Delay tolerance (ps)
     - Bound (ps)
   * - SS
     - core
     - 500.0
     - 0.0
     - 24.5
     - 475.5
   * - SS
     - rx
     - 2,034.5
     - 0.0
     - 25.5
     - 2,009.0
   * - FF
     - core
     - 500.0
     - 0.0
     - 11.4
     - 488.6
   * - FF
     - rx
     - 2,034.5
     - 0.0
     - 11.7
     - 2,022.8

Switches
--------

.. list-table::
   :header-rows: 1
   :widths: 8 7 9 10 11 11 10 14 12

   * - Corner
     - Mux
     - Direction
     - Select to ack (ns)
     - Shortest high (ps)
     - Shortest low (ps)
     - Bound (ps)
     - Words sent / stored once
     - DCI waiting / crossings
   * - SS
     - core
     - A->B
     - 12.5
     - 502.1
     - 492.4
     - 475.5
     - 86 / 86
     - 1 / 1
   * - SS
     - rx
     - A->B
     - 50.5
     - 2,037.0
     - 2,026.6
     - 2,009.0
     - 87 / 87
     - 1 / 1
   * - SS
     - core
     - B->A
     - 13.0
     - 502.1
     - 492.4
     - 475.5
     - 86 / 86
     - 1 / 1
   * - SS
     - rx
     - B->A
     - 54.8
     - 2,037.0
     - 2,026.6
     - 2,009.0
     - 87 / 87
     - 1 / 1
   * - FF
     - core
     - A->B
     - 12.3
     - 500.7
     - 496.2
     - 488.6
     - 86 / 86
     - 1 / 1
   * - FF
     - rx
     - A->B
     - 50.3
     - 2,035.6
     - 2,030.3
     - 2,022.8
     - 87 / 87
     - 1 / 1
   * - FF
     - core
     - B->A
     - 12.8
     - 500.7
     - 496.2
     - 488.6
     - 86 / 86
     - 1 / 1
   * - FF
     - rx
     - B->A
     - 54.6
     - 2,035.6
     - 2,030.3
     - 2,022.8
     - 87 / 87
     - 1 / 1

Whole run
---------

.. list-table::
   :header-rows: 1
   :widths: 7 6 8 9 9 8 11 13 14 7

   * - Corner
     - Mux
     - Gate edges
     - Shortest high (ps)
     - Shortest low (ps)
     - Bound (ps)
     - Words sent / stored once
     - DCIs expected / taken / STAT_DCI
     - Late timing checks (synchronizer / other)
     - Result
   * - SS
     - core
     - 40,082
     - 502.1
     - 492.4
     - 475.5
     - 864 / 864
     - 6 / 6 / 6
     - 21 / 0
     - PASS
   * - SS
     - rx
     - 9,750
     - 2,037.0
     - 2,026.6
     - 2,009.0
     - 864 / 864
     - 6 / 6 / 6
     - 21 / 0
     - PASS
   * - FF
     - core
     - 40,082
     - 500.7
     - 496.2
     - 488.6
     - 864 / 864
     - 6 / 6 / 6
     - 8 / 0
     - PASS
   * - FF
     - rx
     - 9,750
     - 2,035.6
     - 2,030.3
     - 2,022.8
     - 864 / 864
     - 6 / 6 / 6
     - 8 / 0
     - PASS

Log excerpt
-----------

SS::

   BOUND core half_period 500.0 ps duty_tolerance 0.0 ps delay_tolerance 24.5 ps bound 475.5 ps
   BOUND rx half_period 2034.5 ps duty_tolerance 0.0 ps delay_tolerance 25.5 ps bound 2009.0 ps
   SWITCH 0 core A->B select 12396.662 ns ack 12409.162 ns span end 12424.648 ns beat 86 DCI 50000e5fc49bfa20000000000000000000000000
   SWITCH 1 rx A->B select 12746.905 ns ack 12797.405 ns span end 12862.111 ns beat 172 DCI 86000b8e130fac19000000000000000000000000
   SWITCH 2 core B->A select 13539.469 ns ack 13552.469 ns span end 13559.937 ns beat 259 DCI 86000b8e130fac19000000000000000000000000
   SWITCH 3 rx B->A select 14237.571 ns ack 14292.371 ns span end 14324.522 ns beat 345 DCI 8a000d6c1978ec24000000000000000000000000
   WORDS coreset 0 sent 432 stored_once 432
   WORDS coreset 1 sent 432 stored_once 432
   RESULT core A->B high 502.1 ps low 492.4 ps bound 475.5 ps phases 26 words 86 stored 86 dci 50000e5fc49bfa20000000000000000000000000 crossings 1
   RESULT rx A->B high 2037.0 ps low 2026.6 ps bound 2009.0 ps phases 25 words 87 stored 87 dci 86000b8e130fac19000000000000000000000000 crossings 1
   RESULT core B->A high 502.1 ps low 492.4 ps bound 475.5 ps phases 25 words 86 stored 86 dci 86000b8e130fac19000000000000000000000000 crossings 1
   RESULT rx B->A high 2037.0 ps low 2026.6 ps bound 2009.0 ps phases 25 words 87 stored 87 dci 8a000d6c1978ec24000000000000000000000000 crossings 1
   GATE core edges 40082 from 200.541 ns to 20821.039 ns shortest high 502.1 ps low 492.4 ps bound 475.5 ps short 0 enable_faults 0
   GATE rx edges 9750 from 201.129 ns to 20820.789 ns shortest high 2037.0 ps low 2026.6 ps bound 2009.0 ps short 0 enable_faults 0
   TOTAL words 864 stored 864 dcis_expected 6 dcis_received 6 faults 0
   PASS switch_sim corner SS

FF::

   BOUND core half_period 500.0 ps duty_tolerance 0.0 ps delay_tolerance 11.4 ps bound 488.6 ps
   BOUND rx half_period 2034.5 ps duty_tolerance 0.0 ps delay_tolerance 11.7 ps bound 2022.8 ps
   SWITCH 0 core A->B select 12396.662 ns ack 12408.962 ns span end 12424.648 ns beat 86 DCI 50000e5fc49bfa20000000000000000000000000
   SWITCH 1 rx A->B select 12746.905 ns ack 12797.255 ns span end 12862.111 ns beat 172 DCI 86000b8e130fac19000000000000000000000000
   SWITCH 2 core B->A select 13539.469 ns ack 13552.219 ns span end 13559.937 ns beat 259 DCI 86000b8e130fac19000000000000000000000000
   SWITCH 3 rx B->A select 14237.571 ns ack 14292.221 ns span end 14324.522 ns beat 345 DCI 8a000d6c1978ec24000000000000000000000000
   WORDS coreset 0 sent 432 stored_once 432
   WORDS coreset 1 sent 432 stored_once 432
   RESULT core A->B high 500.7 ps low 496.2 ps bound 488.6 ps phases 26 words 86 stored 86 dci 50000e5fc49bfa20000000000000000000000000 crossings 1
   RESULT rx A->B high 2035.6 ps low 2030.3 ps bound 2022.8 ps phases 25 words 87 stored 87 dci 86000b8e130fac19000000000000000000000000 crossings 1
   RESULT core B->A high 500.7 ps low 496.2 ps bound 488.6 ps phases 25 words 86 stored 86 dci 86000b8e130fac19000000000000000000000000 crossings 1
   RESULT rx B->A high 2035.6 ps low 2030.3 ps bound 2022.8 ps phases 25 words 87 stored 87 dci 8a000d6c1978ec24000000000000000000000000 crossings 1
   GATE core edges 40082 from 200.495 ns to 20820.995 ns shortest high 500.7 ps low 496.2 ps bound 488.6 ps short 0 enable_faults 0
   GATE rx edges 9750 from 201.084 ns to 20820.743 ns shortest high 2035.6 ps low 2030.3 ps bound 2022.8 ps short 0 enable_faults 0
   TOTAL words 864 stored 864 dcis_expected 6 dcis_received 6 faults 0
   PASS switch_sim corner FF
