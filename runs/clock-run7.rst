Clock tree of run 7
===================

Written by flow/clock_report.py from the corner tables of make clock_report.

Clock insertion and skew of 12_finish.odb (parasitics: pdcch.spef), with the 5% derates of the constraints. Insertion counts from the source port, and the latest late arrival of the core domain in func_a and func_b is held to 380 ps. Skew is the latest late arrival less the earliest early one, with no credit for the common path, and is held to 80 ps in every domain and mode. The nominal skew leaves the derates out.

======  ======  ======  ======  =====  ==========  =============  =========  ===========  =========  =================  ======
Corner  Mode    Domain  Clock   Sinks  Macro pins  Earliest (ps)  Mean (ps)  Latest (ps)  Skew (ps)  Nominal skew (ps)  Result
======  ======  ======  ======  =====  ==========  =============  =========  ===========  =========  =================  ======
SS      func_a  core    core_a  25834  14          265.1          295.2      333.1        68.1       22.0               PASS
SS      func_a  rx      rx_a    187    8           170.0          186.1      204.6        34.7       5.9                PASS
SS      func_a  ring    ring    646    0           127.9          140.2      153.0        25.0       3.2                PASS
SS      func_b  core    core_b  25834  14          279.9          311.7      351.4        71.5       22.0               PASS
SS      func_b  rx      rx_b    187    8           183.3          200.5      220.2        36.9       5.9                PASS
SS      func_b  ring    ring    646    0           127.9          140.2      153.0        25.0       3.2                PASS
SS      shift   core    scan    25834  14          274.3          305.4      344.0        69.7       21.8               PASS
SS      shift   rx      scan    187    8           288.3          311.7      337.5        49.2       5.9                PASS
SS      shift   ring    scan    646    0           305.8          328.9      352.4        46.6       3.2                PASS
FF      func_a  core    core_a  25834  14          160.9          186.1      211.2        50.3       23.1               PASS
FF      func_a  rx      rx_a    187    8           105.5          115.4      128.4        23.0       6.6                PASS
FF      func_a  ring    ring    646    0           80.6           88.1       96.1         15.5       2.8                PASS
FF      func_b  core    core_b  25834  14          169.2          195.5      221.6        52.4       23.1               PASS
FF      func_b  rx      rx_b    187    8           113.3          124.1      138.0        24.8       6.6                PASS
FF      func_b  ring    ring    646    0           80.6           88.1       96.1         15.5       2.8                PASS
FF      shift   core    scan    25834  14          165.3          191.5      217.3        52.0       23.1               PASS
FF      shift   rx      scan    187    8           178.7          193.6      211.6        32.9       6.6                PASS
FF      shift   ring    scan    646    0           191.7          206.1      221.1        29.4       2.8                PASS
======  ======  ======  ======  =====  ==========  =============  =========  ===========  =========  =================  ======
