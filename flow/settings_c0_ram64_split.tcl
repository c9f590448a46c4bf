# Trial of stepping C0 with two 256x64 SRAMs a bank, the SRAMs split by bits between the row's halves
source [file join [file dirname [info script]] settings_c0_ram64.tcl]
set sram_arrangement split
set sram_plan {0 low 22.086 41.040 0 high 225.342 41.040 1 low 22.086 83.328 1 high 225.342 83.328
                2 low 54.162 41.040 2 high 257.418 41.040 3 low 54.162 83.328 3 high 257.418 83.328
                4 low 72.900 41.040 4 high 276.156 41.040 5 low 72.900 83.328 5 high 276.156 83.328
                6 low 104.976 41.040 6 high 308.232 41.040 7 low 104.976 83.328 7 high 308.232 83.328
                8 low 123.714 41.040 8 high 326.970 41.040 9 low 123.714 83.328 9 high 326.970 83.328
                10 low 155.790 41.040 10 high 359.046 41.040 11 low 155.790 83.328 11 high 359.046 83.328
                12 low 174.528 41.040 12 high 377.784 41.040 13 low 174.528 83.328 13 high 377.784 83.328
                14 low 206.604 41.040 14 high 409.860 41.040 15 low 206.604 83.328 15 high 409.860 83.328}
