run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth-sizing-16,5ccaf2b,synthesis,-1.790,-886.8,,,,3154587,"51,867 cells at TILES_X 16; slack by ideal clocks before repair"
synth-sizing-8,5ccaf2b,synthesis,-1.677,-1021.2,,,,3125284,"50,868 cells at TILES_X 8, nearest the planned 31,000"
synth-sizing-32,5ccaf2b,synthesis,-3.874,-1999.2,,,,3210463,"53,731 cells at TILES_X 32"
placement-8tiles,92cf3a9,detailed placement,0.000,0.000,-0.675,,,5906833,"worst setup slack +0.133 ns at slow, ideal clocks, scan flops in; hold before any repair; core 3434.40 x 1719.90 um, 57.6% after placement"
