run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
channel_trial_synth,1a528a6,cre_channel,synthesis,,,,,,225702,14945 cells at ROTATORS=8 (ORFS hierarchical synthesis); 2441 flops
channel_place_1,1a528a6,cre_channel,placement,0.07,0.00,0 violations,,,297645,slow corner with ideal clocks; 50.4% utilization with macros; 18682 cells
top_trial_synth,1a528a6,cre_top,synthesis,,,,,,866477,partitions as black boxes; SRAM area included; cell count under revision
channel_place_0,1a528a6,cre_channel,detailed placement,-1.05,-16.66,0.01,,,303975,first RTL; no repair at placement; rd_valid to keystream path
channel_place_repair,1a528a6,cre_channel,repaired placement,0.07,0.00,0.04,,,297645,current RTL; -0.13 ns before the repair stage (scan_en tree)
