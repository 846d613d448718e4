net,rank,x,y,drop_mv,instance,master,causes
VDD,1,110.20,213.05,8.57,u_bank2.u_sram_hi.u_macro,fakeram7_256x256,macro pin current: the spot is on the macro; bump 37 um away
VDD,2,17.70,213.05,8.38,u_bank0.u_sram_hi.u_macro,fakeram7_256x256,macro pin current: the spot is on the macro; bump 37 um away
VDD,3,110.20,85.92,8.30,u_bank2.u_sram_lo.u_macro,fakeram7_256x256,macro pin current: the spot is on the macro; bump 36 um away
VDD,4,17.70,85.92,8.30,u_bank0.u_sram_lo.u_macro,fakeram7_256x256,macro pin current: the spot is on the macro; no M6 to M7 via within 6 um; bump 36 um away
VDD,5,165.46,213.05,8.23,u_bank3.u_sram_hi.u_macro,fakeram7_256x256,macro pin current: the spot is on the macro
VDD,6,72.95,213.05,8.17,u_bank1.u_sram_hi.u_macro,fakeram7_256x256,macro pin current: the spot is on the macro
VDD,7,165.46,85.92,7.87,u_bank3.u_sram_lo.u_macro,fakeram7_256x256,macro pin current: the spot is on the macro
VDD,8,72.95,85.92,7.81,u_bank1.u_sram_lo.u_macro,fakeram7_256x256,macro pin current: the spot is on the macro
VDD,9,146.12,236.79,7.35,clktree_h_3_1_2_0,BUFx16f_ASAP7_75t_SL,macro edge 2.7 um away
VDD,10,164.54,257.31,7.01,FILLER_948_3026,FILLER_ASAP7_75t_L,macro edge 2.4 um away; bump 50 um away
VSS,1,72.95,213.05,9.25,u_bank1.u_sram_hi.u_macro,fakeram7_256x256,macro pin current: the spot is on the macro; no M6 to M7 via within 6 um; bump 38 um away
VSS,2,72.95,85.92,8.98,u_bank1.u_sram_lo.u_macro,fakeram7_256x256,macro pin current: the spot is on the macro; no M6 to M7 via within 6 um; bump 37 um away
VSS,3,110.20,85.92,8.54,u_bank2.u_sram_lo.u_macro,fakeram7_256x256,macro pin current: the spot is on the macro
VSS,4,110.20,213.05,8.46,u_bank2.u_sram_hi.u_macro,fakeram7_256x256,macro pin current: the spot is on the macro
VSS,5,165.46,213.05,8.04,u_bank3.u_sram_hi.u_macro,fakeram7_256x256,macro pin current: the spot is on the macro; bump 37 um away
VSS,6,102.57,258.66,8.00,FILLER_953_1879,FILLERxp5_ASAP7_75t_L,macro edge 3.7 um away; bump 38 um away
VSS,7,165.46,85.92,7.65,u_bank3.u_sram_lo.u_macro,fakeram7_256x256,macro pin current: the spot is on the macro; bump 36 um away
VSS,8,17.70,85.92,7.51,u_bank0.u_sram_lo.u_macro,fakeram7_256x256,macro pin current: the spot is on the macro
VSS,9,138.56,294.84,7.32,FILLER_1087_2545,FILLER_ASAP7_75t_L,bump 52 um away
VSS,10,53.62,224.64,7.28,clktree_h_1,BUFx16f_ASAP7_75t_SL,clock cells draw 49% of the local current; macro edge 2.7 um away
