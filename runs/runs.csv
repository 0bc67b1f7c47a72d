level,run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
meq_tile,trial-taps11,99a8ee1,synthesis,,,,,,2658,19553,TAPS 11 trial; met 727 ps by the layout estimate
meq_tile,trial-taps13,99a8ee1,synthesis,,,,,,3124,23156,TAPS 13 trial; chosen
meq_slice,trial-taps11,d9b633d,synthesis,-49,,,,,,58404,TAPS 11 trial; the sixth window SRAM held only padding and was removed
meq_tile,synth-1,6a4b8b1,synthesis,-67,-4062,,,,3090,22714,unrepaired slack with ideal wires
meq_slice,synth-1,6a4b8b1,synthesis,-92,-17216,,,,11060,67234,unrepaired slack with ideal wires; tile black box
meq_tile,place-1,1bab034,placement,0.8,0,-11.0,,,,24541,seed 1; seeds 2 to 4 gave -32.8 to -15.7 ps; SLVT 29.8%
meq_slice,place-1,b2d1e06,placement,-121,-80093,1.6,,,,112861,one repair round; trunk -85 ps; reset fan-out -121 ps; correlator -118 ps
meq_tile,synth-2,088c3cd,synthesis,-36,,,,,3125,23594,setup uncertainty 90 ps in synthesis only; SLVT 26.0%
meq_slice,synth-2,088c3cd,synthesis,-80,,,,,11320,69633,setup uncertainty 110 ps in synthesis only; SLVT 25.6%
