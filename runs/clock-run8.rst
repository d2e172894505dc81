Clock tree of run 8
===================

Written by flow/clock_report.py from the corner tables of make clock_report.

Clock insertion and skew of 12_finish.odb (parasitics: pdcch.spef), with the 5% derates of the constraints. Insertion counts from the source port, and the latest late arrival of the core domain in func_a and func_b is held to 380 ps. Skew is the latest late arrival less the earliest early one, with no credit for the common path, and is held to 80 ps in every domain and mode. The nominal skew leaves the derates out.

======  ======  ======  ======  =====  ==========  =============  =========  ===========  =========  =================  ======
Corner  Mode    Domain  Clock   Sinks  Macro pins  Earliest (ps)  Mean (ps)  Latest (ps)  Skew (ps)  Nominal skew (ps)  Result
======  ======  ======  ======  =====  ==========  =============  =========  ===========  =========  =================  ======
SS      func_a  core    core_a  25834  14          254.3          284.9      320.4        66.1       22.1               PASS
SS      func_a  rx      rx_a    187    8           177.6          193.9      210.7        33.1       4.3                PASS
SS      func_a  ring    ring    646    0           125.6          138.4      152.1        26.5       5.0                PASS
SS      func_b  core    core_b  25834  14          266.0          298.1      335.2        69.2       22.1               PASS
SS      func_b  rx      rx_b    187    8           185.8          203.0      220.9        35.1       4.3                PASS
SS      func_b  ring    ring    646    0           125.6          138.4      152.1        26.5       5.0                PASS
SS      shift   core    scan    25834  14          262.5          294.1      330.8        68.3       22.1               PASS
SS      shift   rx      scan    187    8           276.4          298.8      321.9        45.5       4.3                PASS
SS      shift   ring    scan    646    0           289.3          312.0      335.6        46.4       5.0                PASS
FF      func_a  core    core_a  25834  14          154.8          181.3      209.9        55.1       29.2               PASS
FF      func_a  rx      rx_a    187    8           110.7          120.4      131.2        20.5       3.6                PASS
FF      func_a  ring    ring    646    0           78.6           86.9       95.8         17.2       4.7                PASS
FF      func_b  core    core_b  25834  14          161.7          189.2      218.7        56.9       29.2               PASS
FF      func_b  rx      rx_b    187    8           115.1          125.5      137.1        21.9       3.6                PASS
FF      func_b  ring    ring    646    0           78.6           86.9       95.8         17.2       4.7                PASS
FF      shift   core    scan    25834  14          159.0          186.4      215.9        56.9       29.3               PASS
FF      shift   rx      scan    187    8           170.8          184.7      199.7        28.9       3.6                PASS
FF      shift   ring    scan    646    0           180.6          195.2      210.5        30.0       4.7                PASS
======  ======  ======  ======  =====  ==========  =============  =========  ===========  =========  =================  ======
