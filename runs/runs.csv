run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,date,note
synth_full_size,synth,-505,-2753422,,,,30056,fba9484,2026-12-20,speed script; 132984 logic and 145979 cells; WNS and TNS without wires
synth_full_size_area,synth,-1824,-9205778,,,,29933,fba9484,2026-12-20,ABC_AREA = 1; 135322 logic and 146668 cells; not kept
