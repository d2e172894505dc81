Clock tree of run 10
====================

Written by flow/clock_report.py from the corner tables of make clock_report.

Clock insertion and skew of 2_finish.odb (parasitics: pdcch.spef), with the 5% derates of the constraints. Insertion counts from the source port, and the latest late arrival of the core domain in func_a and func_b is held to 380 ps. Skew is the latest late arrival less the earliest early one, with no credit for the common path, and is held to 80 ps in every domain and mode. The nominal skew leaves the derates out.

======  ======  ======  ======  =====  ==========  =============  =========  ===========  =========  =================  ======
Corner  Mode    Domain  Clock   Sinks  Macro pins  Earliest (ps)  Mean (ps)  Latest (ps)  Skew (ps)  Nominal skew (ps)  Result
======  ======  ======  ======  =====  ==========  =============  =========  ===========  =========  =================  ======
SS      func_a  core    core_a  25839  14          252.7          283.8      319.9        67.2       22.5               PASS
SS      func_a  rx      rx_a    187    8           177.4          193.7      210.4        32.9       3.6                PASS
SS      func_a  ring    ring    646    0           125.6          138.4      152.2        26.6       5.1                PASS
SS      func_b  core    core_b  25839  14          264.8          297.6      335.4        70.6       22.5               PASS
SS      func_b  rx      rx_b    187    8           188.7          206.1      223.8        35.2       3.6                PASS
SS      func_b  ring    ring    646    0           125.6          138.4      152.2        26.6       5.1                PASS
SS      shift   core    scan    25839  14          258.9          291.0      328.0        69.2       22.4               PASS
SS      shift   rx      scan    187    8           273.7          296.1      318.8        45.1       3.6                PASS
SS      shift   ring    scan    646    0           285.7          308.3      331.8        46.1       5.1                PASS
FF      func_a  core    core_a  25839  14          153.1          180.5      208.5        55.4       29.8               PASS
FF      func_a  rx      rx_a    187    8           110.7          120.3      130.9        20.2       3.4                PASS
FF      func_a  ring    ring    646    0           78.6           86.9       95.9         17.2       4.7                PASS
FF      func_b  core    core_b  25839  14          160.2          188.6      217.6        57.4       29.9               PASS
FF      func_b  rx      rx_b    187    8           116.6          127.1      138.5        21.9       3.4                PASS
FF      func_b  ring    ring    646    0           78.6           86.9       95.9         17.2       4.7                PASS
FF      shift   core    scan    25839  14          156.2          184.5      213.4        57.2       29.9               PASS
FF      shift   rx      scan    187    8           169.3          183.1      197.8        28.5       3.4                PASS
FF      shift   ring    scan    646    0           178.7          193.3      208.5        29.8       4.7                PASS
======  ======  ======  ======  =====  ==========  =============  =========  ===========  =========  =================  ======
