Runs
====

Each row is one run of the flow. Slack is at SS with 5% derates and 27 ps of
uncertainty; hold is at the corner named. A record explains each run that
decided something.

=====================  =======  ======  ====================  =========  ===========  ===============  ========  ====  =====================  ===========================
run                    commit   level   stage reached         WNS (ps)   TNS (ps)     hold (ps)        overflow  DRC   area (um2) / cells     record
=====================  =======  ======  ====================  =========  ===========  ===============  ========  ====  =====================  ===========================
tile trial synthesis   2453e22  tile    synthesis                                                                      3,784 / 28,315         01-trial-synthesis.rst
tile placement 1       2453e22  tile    detailed placement    +0.6       0            +12.1 SS, ideal                  4,892 / 40,453         02-tile-placement.rst
top placement 1        a0831ee  top     detailed placement    -77.0      -55,908                                       86,760 / 108,937       03-top-placement.rst
top placement 2        72a506c  top     detailed placement    +0.2       0            +12.8 SS, ideal                  83,419 / 76,101        03-top-placement.rst
tile route 1           6f59f07  tile    sign-off (PASS)       +19.5      0            +5.6 FF          0         0     5,039 / 38,965         04-tile-route.rst
top placement 3        688706c  top     detailed placement    -37.6      -182         +11.7 SS, ideal                  83,387 / 76,208        05-top-clock-trunk.rst
top tree trial 1       688706c  top     clock tree (H-tree)   -121.9     -79,458      -44.0 FF                         before repair          05-top-clock-trunk.rst
top global route 1     688706c  top     global route          (trial)                                  12              H-tree trial           05-top-clock-trunk.rst
top placement 4        47cc001  top     detailed placement    -86.8      -17,331      +12.5 SS, ideal                  83,488 / 76,454        05-top-clock-trunk.rst
top route 1            3863f50  top     global route          -46.6      -11,478      +6.2 FF          2,003           83,260 / 73,740        05-top-clock-trunk.rst
top placement 5        068eb50  top     detailed placement    -68.0      -3,415                                        83,360 / 69,315 (CTS)  05-top-clock-trunk.rst
top route 2            068eb50  top     global route          -53.0      -8,542       +5.8 FF          0               tree figures           05-top-clock-trunk.rst
top route trial        3b68fbb  top     GDS (no -arith_tree)  -57.3      -2,393       -5.8 FF          0         0     83,294 / 56,357        06-top-route.rst
top route 3            3b68fbb  top     sign-off (OPEN)       -50.9      -3,261       -12.5 FF         0         0     83,337 / 56,986        06-top-route.rst
top ECO trial 1        38b1a40  top     ECO, route, timing    -31.4      -2,704       +9.0 FF          0         0     on 3b68fbb's route     07-top-eco.rst
top route 4            3180d30  top     global route          -310       -11,845      -69.1 repair     30              58,842 (GRT cells)     07-top-eco.rst
top ECO trial 2        4487bcc  top     ECO, route, timing    -27.3      -1,881       +3.9             0         0     on 3b68fbb's route     07-top-eco.rst
tile route 2           66d4e69  tile    sign-off (PASS)       +19.5      0            +5.6 FF          0         0     5,039 / 38,965         08-top-route-new-netlist.rst
top route 5            66d4e69  top     detailed route        -163.9     -26,461      -14.8 FF         19        0     83,984 / 60,094        08-top-route-new-netlist.rst
top route 5 ECO        66d4e69  top     ECO, GDS, timing      -158.5     -4,784       +2.0             19        0     83,995 / 60,192        08-top-route-new-netlist.rst
tile route 3           9afce7a  tile    sign-off (PASS)       +19.5      0            +5.6 FF          0         0     5,039 / 38,965         09-make-signoff.rst
top route 6            9afce7a  top     detailed route        -157.9     -5,655       -22.7 FF         0         0     83,886 / 58,728        09-make-signoff.rst
top route 6 sign-off   9afce7a  top     sign-off (FAIL)       -93.2      -9,080       -9.1 FF          0         0     83,928 / 58,882        09-make-signoff.rst
top route 7            3eebe0f  top     global route          -144.7     -1,717       -29.2 FF         0 first         61,523 (GRT cells)     10-repeaters-by-length.rst
top route 7 sign-off   3eebe0f  top     sign-off (FAIL)       -38.5      -265         -8.1 FF          0         0     84,707 / 61,756        10-repeaters-by-length.rst
top placement 6        1170f34  top     detailed placement    -41.4      -375         ideal clocks                     placement by side      11-placement-by-side.rst
top route 8            1170f34  top     global route          -160.4     -3,433       -116.4 FF        0 first         84,650 / 73,978        11-placement-by-side.rst
top ECO trial 3        1170f34  top     ECO, route, timing    -22.9      -205         -8.5 FF          0         0     on 3eebe0f's route     11-placement-by-side.rst
top route 8 sign-off   a60d005  top     sign-off (FAIL)       -167.3     -2,499       -14.0 FF         0         0     84,768 / 62,361        12-planned-register-positions.rst
top placement 7        trial    top     detailed placement    -54.2      -175         ideal clocks                     bus and collection     12-planned-register-positions.rst
top placement 8        trial    top     detailed placement    -87.0      -341         ideal clocks                     feeders' fan-in        12-planned-register-positions.rst
top tap balance 8      trial    top     tap balance (GRT)     -3,097     -862,773                      23,985          overflow, stopped      12-planned-register-positions.rst
top route 9            trial    top     global route          -55.1      -2,142       -46.0 FF         0 first         84,507 (GRT area)      13-bus-stages-by-plan.rst
top route 9 sign-off   558db12  top     sign-off (FAIL)       -116.1     -2,313       +3.4 FF          0         0     84,547 / 62,479        14-bus-stages-signed-off.rst
top tap balance 9      trial    top     tap balance (GRT)     -218.0                  -105.7 FF                        paired north taps      14-bus-stages-signed-off.rst
top route 10           trial    top     global route          -26.3      -2,958       -22.7 FF         0 first         register anchors       15-register-anchors.rst
top route 10 ECO       trial    top     final (flow report)   -10.6      -83          -3.3 FF          0         0     register anchors       15-register-anchors.rst
top route 10 sign-off  trial    top     partial sign-off      -24.4      -96          +3.8 FF          0               physical and timing    15-register-anchors.rst
top route 11           trial    top     global route          -24.7      -775         -17.6 FF         0 first         and stray cells        15-register-anchors.rst
tile route 4           022d2fb  tile    sign-off (PASS)       +19.5      0            +5.6 FF          0         0     5,039 / 38,965         16-useful-skew.rst
top route 12           022d2fb  top     detailed route        -26.1      -213         -21.2 FF         0         0     extracted, before ECO  16-useful-skew.rst
top route 12 ECO       022d2fb  top     ECO stage             +8.0       0            122 buffers      0               37 skew buffers        16-useful-skew.rst
top route 12 sign-off  022d2fb  top     sign-off (PASS)       +9.1       0            +2.3 FF          0         0     84,393 / 61,863        17-first-signoff-of-the-flow.rst
top ECO trial 13       trial    top     final (flow report)   -10.3      -15          +4.4 FF          0         0     tile margin, hold 8    17-first-signoff-of-the-flow.rst
tile route 3           37430e0  tile    sign-off (PASS)       +1.6       0            +5.5 FF          0         0     5,037 / 38,934         18-south-scan-pins.rst
top route 13           37430e0  top     detailed route        -46.1      -687         +4.5 SS          0         0     extracted, before ECO  18-south-scan-pins.rst
top route 13 ECO       37430e0  top     ECO stage             -2.3       -3.5         103 buffers      0               94 skew buffers        18-south-scan-pins.rst
top route 13 sign-off  37430e0  top     sign-off (FAIL)       -11.7      -22.4        +1.7 FF          0         0     84,458 / 62,252        18-south-scan-pins.rst
top ECO trial 14       bbd9fec  top     ECO stage, no route   -23.5      -23.5        354 buffers                      old view, 40 ps        19-closing-fixes.rst
top ECO trial 15       bbd9fec  top     ECO stage, no route   -24.6      -24.6        122 buffers                      derated view, 22 ps    19-closing-fixes.rst
tile route 5           7e5ef8a  tile    sign-off (PASS)       +1.6       0            +5.5 FF          0         0     5,037 / 38,934         20-correction-write-back.rst
top placement 9        7e5ef8a  top     clock tree            -6.3       -10.1        +4.6 FF                          84,738 / 84,516        20-correction-write-back.rst
top route 14           7e5ef8a  top     global route          -69.9      -34,474      -73.7 FF         1                                      20-correction-write-back.rst
top route 14           7e5ef8a  top     detailed route        -75.4      -32,347      -85.8 FF         0         0     extracted, before ECO  20-correction-write-back.rst
top route 14 ECO       7e5ef8a  top     ECO stage             -10.3      -199.5       502 buffers      0               181 skew buffers       20-correction-write-back.rst
top route 14 final     7e5ef8a  top     final (flow report)   -33.8      -524.8       -1.5 FF          0         0     85,200 design area     20-correction-write-back.rst
top route 14 sign-off  7e5ef8a  top     sign-off (FAIL)       -33.7      -521.5       -1.1 FF          0         0     28 groups pass         20-correction-write-back.rst
tile route 6           94ef0ca  tile    sign-off (PASS)       +1.6       0            +5.5 FF          0         0     5,037 / 38,934         21-configuration-write-stage.rst
top placement 10       94ef0ca  top     clock tree            -5.5       -16.1        +6.9 FF                          84,839 / 79,021        21-configuration-write-stage.rst
top route 15           94ef0ca  top     global route          -123.4     -6,476       -33.4 FF         0               85,142 / 80,110        21-configuration-write-stage.rst
top route 15           94ef0ca  top     detailed route        -53.1      -2,754       -38.3 FF         0         0     extracted, before ECO  21-configuration-write-stage.rst
top route 15 ECO       94ef0ca  top     ECO stage             +3.9       0            456 buffers      0               89 skew buffers        21-configuration-write-stage.rst
top route 15 final     94ef0ca  top     final (flow report)   +2.5       0            -3.3 FF          0         0     85,203 design area     21-configuration-write-stage.rst
top route 15 sign-off  94ef0ca  top     sign-off (FAIL)       +2.5       0            -4.7 FF          0         0     28 groups pass         21-configuration-write-stage.rst
top route 15 hold      4705b82  top     final (flow report)   +2.5       0            +5.6 FF          0         0     8 hold buffers         22-hold-buffers-after-eco-route.rst
top route 15 slack     4705b82  top     slack group only      +2.5       0            +5.3 FF                          not a sign-off         22-hold-buffers-after-eco-route.rst
top route 15 sign-off  3a8e477  top     sign-off (PASS)       +2.5       0            +5.3 FF          0         0     29 groups pass         23-full-signoff.rst
=====================  =======  ======  ====================  =========  ===========  ===============  ========  ====  =====================  ===========================
