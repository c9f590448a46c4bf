Runs
====

Every run that decided something, newest last. Setup slacks are at the SS
corner (0.63 V, 100 C) in ps, and hold is at FF for the sign-off runs.
Placement runs use ideal clocks and estimated wires, so their hold figure is
only a first look. Overflow is global routing's, in tracks, and DRC counts
the markers beyond those that stock blocks show. runs/signoff.csv holds the
figures that sign-off recorded for runs 12, 15, 21, 40, 54, 60, 70, 71 and 72, which runs 80 to 86 recorded again unchanged. Runs 18 to 21 are the
1.0 GHz grade of B0, timed at 1.0 ns; their global-route figures are in
runs/07_grade_1ghz.rst. Runs 25 to 40 are the new layout of B0 for power and
area, and runs 41 to 44 are release 1.2; the rows here are the runs that decided something, flow figures for the
trials (setup at SS and hold at FF on global route or on the routed
database), and every trial is in runs/08_b0_power_area.rst. Runs 45 to 54
are B0 in the derivative outline (runs/09_b0_compact.rst), with flow
figures for the trials in the same way. Runs 55 to 59 are release 1.3 (doc/release.rst), on
the same files as runs 12, 15, 21, 40 and 54, whose overflow and area they
repeat. Run 60 is stepping C0 by ECO on B0's database (runs/10_eco_c0.rst),
and runs 61 to 66 are release 1.4 on the same files as runs 12, 15, 21, 40,
54 and 60. Runs 67 to 72 are C0 with two 256x64 SRAMs a bank
(runs/11_c0_ram64.rst): runs 67 and 68 the two SRAM arrangements at global
route, run 69 the adopted layout, run 70 C0's bench figures recorded again
with the new bench runs (``signoff run --only bench --record``), and runs 71
and 72 the level's sign-off with ``--record``, run 72 with the frozen check's
start as a database. Runs 73 to 79 are release 1.5 (doc/release.rst) on the
same files as runs 12, 15, 21, 40, 54, 60 and 72. Runs 80 to 86 are the seven
sign-offs with ``--record`` on the same files again, with the SRAMs' setup
and hold checks derated and the issue loop check as it now runs
(runs/12_sram_check_loop.rst). Runs 45 to 48 ran on the files that
were then committed as 33ea5de, with the settings that their rows name. Each record is in the file named in
the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 01
     - 0844ead
     - synthesis
     - +4.4
     - 0
     - n/a
     - n/a
     - n/a
     - 27,016 (5,001 in cells)
     - :doc:`01_first_synthesis`
   * - 02
     - 0844ead
     - placement
     - +4.9
     - 0
     - -5.0
     - n/a
     - n/a
     - 29,247
     - :doc:`02_issue_loop`
   * - 03
     - 744195d
     - placement
     - +6.0
     - 0
     - -5.4
     - n/a
     - n/a
     - 29,396
     - :doc:`02_issue_loop`
   * - 04
     - 1c513c8
     - placement
     - +4.0
     - 0
     - -5.2
     - n/a
     - n/a
     - 29,396
     - :doc:`02_issue_loop`
   * - 05
     - e271ce3
     - placement
     - +85.5
     - 0
     - -4.9
     - n/a
     - n/a
     - 29,387
     - :doc:`02_issue_loop`
   * - 06
     - e271ce3
     - sign-off (GDS)
     - +166
     - 0
     - +6.2
     - 50
     - 608
     - 29,590
     - :doc:`03_first_signoff`
   * - 07
     - e271ce3
     - sign-off (GDS)
     - +159
     - 0
     - +7.2
     - 50
     - 0
     - 29,591
     - :doc:`03_first_signoff`
   * - 08
     - c8d1cc4
     - sign-off (GDS)
     - +127
     - 0
     - +9.4
     - 47
     - 0
     - 29,609
     - :doc:`03_first_signoff`
   * - 09
     - c8d1cc4
     - sign-off (GDS)
     - +127
     - 0
     - +9.4
     - 47
     - 0
     - 29,609
     - :doc:`03_first_signoff`
   * - 10
     - before 06a96d6
     - sign-off (GDS)
     - +128
     - 0
     - -7.1
     - 22
     - 0
     - 29,795
     - :doc:`04_clock_trunk`
   * - 11
     - 06a96d6
     - sign-off (GDS)
     - +144
     - 0
     - +6.0
     - 28
     - 0
     - 29,790
     - :doc:`04_clock_trunk`
   * - 12
     - 5746195
     - sign-off (GDS)
     - +134
     - 0
     - +13.6
     - 28
     - 0
     - 30,030
     - :doc:`04_clock_trunk`
   * - 13
     - 3938fe5
     - global route
     - +48.3
     - 0
     - +12.3
     - 16
     - n/a
     - 30,148
     - :doc:`05_seeded_placement`
   * - 14
     - before 5be2fcb
     - B0 patch, global route
     - -1,222
     - -878,480
     - +29.4
     - 13
     - n/a
     - n/a
     - :doc:`06_eco_b0`
   * - 15
     - 5be2fcb
     - B0 sign-off (GDS)
     - +73.1
     - 0
     - +13.3
     - n/a
     - 0
     - 30,084
     - :doc:`06_eco_b0`
   * - 16
     - 636b3c6
     - A0 release sign-off (GDS)
     - +134
     - 0
     - +13.6
     - 28
     - 0
     - 30,030
     - :doc:`06_eco_b0`
   * - 17
     - 636b3c6
     - B0 release sign-off (GDS)
     - +73.1
     - 0
     - +13.3
     - n/a
     - 0
     - 30,084
     - :doc:`06_eco_b0`
   * - 18
     - edb2d69
     - grade at 1.0 ns, sign-off without record (GDS)
     - +48.3
     - 0
     - +19.2
     - 25
     - 0
     - 29,962
     - :doc:`07_grade_1ghz`
   * - 19
     - edb2d69
     - grade, density 0.52, global route
     - +2.0
     - 0
     - +18.0
     - 6
     - n/a
     - 30,237
     - :doc:`07_grade_1ghz`
   * - 20
     - none (trial)
     - grade, area price 0.6, global placement
     - -79.5
     - -876.6
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`07_grade_1ghz`
   * - 21
     - f2adff8
     - grade sign-off (GDS)
     - +26.2
     - 0
     - +14.8
     - 25
     - 0
     - 29,934
     - :doc:`07_grade_1ghz`
   * - 22
     - 21bbdf8
     - A0 release 1.1 sign-off (GDS)
     - +134
     - 0
     - +13.6
     - 28
     - 0
     - 30,030
     - :doc:`07_grade_1ghz`
   * - 23
     - 21bbdf8
     - B0 release 1.1 sign-off (GDS)
     - +73.1
     - 0
     - +13.3
     - n/a
     - 0
     - 30,084
     - :doc:`07_grade_1ghz`
   * - 24
     - 21bbdf8
     - grade release 1.1 sign-off (GDS)
     - +26.2
     - 0
     - +14.8
     - 25
     - 0
     - 29,934
     - :doc:`07_grade_1ghz`
   * - 25
     - trial
     - global route (new layout, A0's settings)
     - +123.6
     - 0
     - +26.8
     - 58
     - n/a
     - 7,360 in cells
     - :doc:`08_b0_power_area`
   * - 26
     - trial
     - global route
     - -4.2
     - -4.2
     - +19.2
     - 2,772
     - n/a
     - 7,071 in cells
     - :doc:`08_b0_power_area`
   * - 28
     - trial
     - global route
     - +102.0
     - 0
     - +20.1
     - 77
     - n/a
     - 6,968 in cells
     - :doc:`08_b0_power_area`
   * - 29a
     - trial
     - global route
     - +71.6
     - 0
     - +14.1
     - 125
     - n/a
     - 7,006 in cells
     - :doc:`08_b0_power_area`
   * - 31a
     - trial
     - global route
     - +28.2
     - 0
     - +19.8
     - 22
     - n/a
     - 6,942 in cells
     - :doc:`08_b0_power_area`
   * - 34a
     - trial
     - routed, power only
     - +56.8
     - 0
     - +7.7
     - n/a
     - n/a
     - 6,856 in cells
     - :doc:`08_b0_power_area`
   * - 37b
     - trial
     - routed, power only
     - +44.5
     - 0
     - +14.6
     - n/a
     - n/a
     - 6,950 in cells
     - :doc:`08_b0_power_area`
   * - 39
     - trial
     - routed, power only
     - +68.1
     - 0
     - +20.7
     - n/a
     - n/a
     - 6,941 in cells
     - :doc:`08_b0_power_area`
   * - 40
     - b64a178
     - new layout sign-off (GDS)
     - +84.5
     - 0
     - +20.4
     - 44
     - 0
     - 6,941 in cells
     - :doc:`08_b0_power_area`
   * - 41
     - 66dfc6f
     - A0 release 1.2 sign-off (GDS)
     - +134
     - 0
     - +13.6
     - 28
     - 0
     - 30,030
     - :doc:`08_b0_power_area`
   * - 42
     - 66dfc6f
     - B0 release 1.2 sign-off (GDS)
     - +73.1
     - 0
     - +13.3
     - n/a
     - 0
     - 30,084
     - :doc:`08_b0_power_area`
   * - 43
     - 66dfc6f
     - grade release 1.2 sign-off (GDS)
     - +26.2
     - 0
     - +14.8
     - 25
     - 0
     - 29,934
     - :doc:`08_b0_power_area`
   * - 44
     - 66dfc6f
     - new layout release 1.2 sign-off (GDS)
     - +84.5
     - 0
     - +20.4
     - 44
     - 0
     - 6,941 in cells
     - :doc:`08_b0_power_area`
   * - 45
     - 33ea5de
     - derivative trial, routed (flow), SRAM pairs 0.02 um apart
     - +108.8
     - 0
     - +13.6
     - 15
     - 7
     - n/a
     - :doc:`09_b0_compact`
   * - 46
     - 33ea5de
     - derivative trial, global route, pairs apart, egress offset 15/8
     - +38.6
     - 0
     - +20.1
     - 12
     - n/a
     - n/a
     - :doc:`09_b0_compact`
   * - 47
     - 33ea5de
     - derivative trial, global route, offset 40/25
     - +18.1
     - 0
     - +19.9
     - 10
     - n/a
     - n/a
     - :doc:`09_b0_compact`
   * - 48
     - 33ea5de
     - derivative trial, global route, offset 36/22
     - +51.5
     - 0
     - +19.3
     - 7
     - n/a
     - n/a
     - :doc:`09_b0_compact`
   * - 49
     - 33ea5de
     - derivative sign-off (GDS), own tree check FAIL
     - +122.1
     - 0
     - +18.5
     - 18
     - 0
     - 6,902 in cells
     - :doc:`09_b0_compact`
   * - 50
     - 33ea5de
     - derivative trial, global route, without seeds
     - +39.1
     - 0
     - +20.2
     - 11
     - n/a
     - 6,914 in cells
     - :doc:`09_b0_compact`
   * - 51
     - 33ea5de
     - derivative trial, routed (flow), centre rows free of seeds
     - +95.3
     - 0
     - +16.1
     - 17
     - 0
     - 6,965 in cells
     - :doc:`09_b0_compact`
   * - 52
     - 29ebfc8
     - derivative sign-off (GDS), FAIL on the power goal
     - +84.0
     - 0
     - +19.8
     - 13
     - 0
     - 6,983 in cells
     - :doc:`09_b0_compact`
   * - 53
     - 10c1ae5
     - derivative sign-off (GDS), FAIL on clock slew at TT
     - +109.4
     - 0
     - +20.0
     - 13
     - 0
     - 6,921 in cells
     - :doc:`09_b0_compact`
   * - 54
     - 7124e5c
     - derivative sign-off with ``--record`` (GDS), SIGNOFF PASS
     - +97.9
     - 0
     - +20.2
     - 24
     - 0
     - 7,019 in cells
     - :doc:`09_b0_compact`
   * - 55
     - 93b04fd
     - A0 release 1.3 sign-off (GDS)
     - +134
     - 0
     - +13.6
     - 28
     - 0
     - 30,030
     - :doc:`08_b0_power_area`
   * - 56
     - 93b04fd
     - B0 release 1.3 sign-off (GDS)
     - +73.1
     - 0
     - +13.3
     - n/a
     - 0
     - 30,084
     - :doc:`08_b0_power_area`
   * - 57
     - 93b04fd
     - grade release 1.3 sign-off (GDS)
     - +26.2
     - 0
     - +14.8
     - 25
     - 0
     - 29,934
     - :doc:`08_b0_power_area`
   * - 58
     - 93b04fd
     - new layout release 1.3 sign-off (GDS)
     - +84.5
     - 0
     - +20.4
     - 44
     - 0
     - 6,941 in cells
     - :doc:`08_b0_power_area`
   * - 59
     - 93b04fd
     - derivative release 1.3 sign-off (GDS)
     - +97.9
     - 0
     - +20.2
     - 24
     - 0
     - 7,019 in cells
     - :doc:`09_b0_compact`
   * - 60
     - 46d28a2
     - C0 sign-off (GDS)
     - +72.9
     - 0
     - +13.2
     - n/a
     - 0
     - 7,619 in cells
     - :doc:`10_eco_c0`
   * - 61
     - 46d28a2
     - A0 release 1.4 sign-off (GDS)
     - +134
     - 0
     - +13.6
     - 28
     - 0
     - 30,030
     - :doc:`08_b0_power_area`
   * - 62
     - 46d28a2
     - B0 release 1.4 sign-off (GDS)
     - +73.1
     - 0
     - +13.3
     - n/a
     - 0
     - 30,084
     - :doc:`08_b0_power_area`
   * - 63
     - 46d28a2
     - grade release 1.4 sign-off (GDS)
     - +26.2
     - 0
     - +14.8
     - 25
     - 0
     - 29,934
     - :doc:`08_b0_power_area`
   * - 64
     - 46d28a2
     - new layout release 1.4 sign-off (GDS)
     - +84.5
     - 0
     - +20.4
     - 44
     - 0
     - 6,941 in cells
     - :doc:`08_b0_power_area`
   * - 65
     - 46d28a2
     - derivative release 1.4 sign-off (GDS)
     - +97.9
     - 0
     - +20.2
     - 24
     - 0
     - 7,019 in cells
     - :doc:`09_b0_compact`
   * - 66
     - 46d28a2
     - C0 release 1.4 sign-off (GDS)
     - +72.9
     - 0
     - +13.2
     - n/a
     - 0
     - 7,619 in cells
     - :doc:`10_eco_c0`
   * - 67
     - 02dc808
     - two 256x64 a bank, stacked (a): global route; routed
     - +32.8
     - 0
     - +14.5
     - 75
     - 0
     - 6,892 in cells
     - :doc:`11_c0_ram64`
   * - 68
     - 02dc808
     - two 256x64 a bank, split by bits (b): global route
     - +15.0
     - 0
     - +20.5
     - 8,275
     - n/a
     - 7,255 in cells
     - :doc:`11_c0_ram64`
   * - 69
     - 061aaba
     - two 256x64 a bank, stacked, taps held: routed
     - +42.0
     - 0
     - +14.6
     - 105
     - 0
     - 6,942 in cells
     - :doc:`11_c0_ram64`
   * - 70
     - 061aaba
     - C0 bench figures recorded (sign-off bench group)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`11_c0_ram64`
   * - 71
     - 061aaba
     - two 256x64 a bank sign-off --record (frozen fails, tool)
     - +54.2
     - 0
     - +14.8
     - n/a
     - 0
     - 6,942 in cells
     - :doc:`11_c0_ram64`
   * - 72
     - 286e052
     - two 256x64 a bank sign-off --record, frozen start as a database (PASS)
     - +54.2
     - 0
     - +14.8
     - n/a
     - 0
     - 6,942 in cells
     - :doc:`11_c0_ram64`
   * - 73
     - 286e052
     - A0 release 1.5 sign-off (GDS)
     - +134
     - 0
     - +13.6
     - 28
     - 0
     - 30,030
     - :doc:`08_b0_power_area`
   * - 74
     - 286e052
     - B0 release 1.5 sign-off (GDS)
     - +73.1
     - 0
     - +13.3
     - n/a
     - 0
     - 30,084
     - :doc:`08_b0_power_area`
   * - 75
     - 286e052
     - grade release 1.5 sign-off (GDS)
     - +26.2
     - 0
     - +14.8
     - 25
     - 0
     - 29,934
     - :doc:`08_b0_power_area`
   * - 76
     - 286e052
     - new layout release 1.5 sign-off (GDS)
     - +84.5
     - 0
     - +20.4
     - 44
     - 0
     - 6,941 in cells
     - :doc:`08_b0_power_area`
   * - 77
     - 286e052
     - derivative release 1.5 sign-off (GDS)
     - +97.9
     - 0
     - +20.2
     - 24
     - 0
     - 7,019 in cells
     - :doc:`09_b0_compact`
   * - 78
     - 286e052
     - C0 release 1.5 sign-off (GDS)
     - +72.9
     - 0
     - +13.2
     - n/a
     - 0
     - 7,619 in cells
     - :doc:`10_eco_c0`
   * - 79
     - 286e052
     - two 256x64 a bank release 1.5 sign-off (GDS)
     - +54.2
     - 0
     - +14.8
     - n/a
     - 0
     - 6,942 in cells
     - :doc:`11_c0_ram64`
   * - 80
     - 8cb3c07
     - A0 sign-off with the SRAM check derate, ``--record`` (GDS)
     - +134
     - 0
     - +13.6
     - 28
     - 0
     - 30,030
     - :doc:`12_sram_check_loop`
   * - 81
     - 8cb3c07
     - B0 sign-off with the SRAM check derate, ``--record`` (GDS)
     - +73.1
     - 0
     - +13.3
     - n/a
     - 0
     - 30,084
     - :doc:`12_sram_check_loop`
   * - 82
     - 8cb3c07
     - grade sign-off with the SRAM check derate, ``--record`` (GDS)
     - +26.2
     - 0
     - +14.8
     - 25
     - 0
     - 29,934
     - :doc:`12_sram_check_loop`
   * - 83
     - 8cb3c07
     - new layout sign-off with the SRAM check derate, ``--record`` (GDS)
     - +84.5
     - 0
     - +20.4
     - 44
     - 0
     - 6,941 in cells
     - :doc:`12_sram_check_loop`
   * - 84
     - 8cb3c07
     - derivative sign-off with the SRAM check derate, ``--record`` (GDS)
     - +97.9
     - 0
     - +20.2
     - 24
     - 0
     - 7,019 in cells
     - :doc:`12_sram_check_loop`
   * - 85
     - 8cb3c07
     - C0 sign-off with the SRAM check derate, ``--record`` (GDS)
     - +72.9
     - 0
     - +13.2
     - n/a
     - 0
     - 7,619 in cells
     - :doc:`12_sram_check_loop`
   * - 86
     - 8cb3c07
     - two 256x64 a bank sign-off with the SRAM check derate, ``--record`` (GDS)
     - +54.2
     - 0
     - +14.8
     - n/a
     - 0
     - 6,942 in cells
     - :doc:`12_sram_check_loop`
