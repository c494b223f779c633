# release 1.3 on the base layers of release 1.2
# pin                                            net                                              replaces

# CTRL[3] OFFSET_HOLD, on the register file's gated clock. The select takes the written bit
# and the flip-flop's QN inverted, so that it gives the next value itself.
spare_01_inv_0/A                                 net10129                                         tie
spare_01_inv_0/Y                                 new:eco_write_data3_n                            open
spare_01_aoi22_0/A1                              _023910_                                         tie
spare_01_aoi22_0/A2                              new:eco_write_data3_n                            tie
spare_01_aoi22_0/B1                              _023911_                                         tie
spare_01_aoi22_0/B2                              new:eco_offset_hold_n                            tie
spare_01_aoi22_0/Y                               new:eco_offset_hold_next                         open
spare_01_nand2_0/A                               net5208                                          tie
spare_01_nand2_0/B                               new:eco_offset_hold_next                         tie
spare_01_nand2_0/Y                               new:eco_offset_hold_d_n                          open
spare_01_inv_1/A                                 new:eco_offset_hold_d_n                          tie
spare_01_inv_1/Y                                 new:eco_offset_hold_d                            open
spare_01_sdff_0/D                                new:eco_offset_hold_d                            tie
spare_01_sdff_0/CLK                              leaf:pin:u_registers.u_register_gate.u_icg/GCLK  tie
spare_01_sdff_0/QN                               new:eco_offset_hold_n                            open
spare_01_sdff_0/SE                               pin:u_registers.coef[76]$_SDFFE_PP0P_/SE         tie
spare_01_sdff_0/SI                               pin:u_registers.coef[76]$_SDFFE_PP0P_/SI         tie
u_registers.coef[76]$_SDFFE_PP0P_/SI             new:eco_offset_hold_n                            _000344_

# read data of CTRL[3]: the word-1 select and the bit, ORed into bit 3; the select's complement
# is taken with the reset term, which the read data register applies anyway
spare_01_oai21_0/A1                              _024394_                                         tie
spare_01_oai21_0/A2                              new:eco_offset_hold_d_n                          tie
spare_01_oai21_0/B                               _052322_                                         tie
spare_01_oai21_0/Y                               new:eco_read_ctrl3                               open
_097216_/B1                                      new:eco_read_ctrl3                               _052323_

# revision 0x02: bit 9 gains the word-0 term, and bit 8 loses it to a low tie
spare_01_nand2_1/A                               _055051_                                         tie
spare_01_nand2_1/B                               _024400_                                         tie
spare_01_nand2_1/Y                               new:eco_read_id9                                 open
_097891_/B1                                      new:eco_read_id9                                 _055052_
_080787_/B                                       pin:spare_03_tielo_0/L                           net5541

# holding bit of the configuration copy, loaded with copy_start; the select takes both inputs
# inverted, from the QN pins
spare_00_aoi22_0/A1                              net3594                                          tie
spare_00_aoi22_0/A2                              new:eco_offset_hold_n                            tie
spare_00_aoi22_0/B1                              net3602                                          tie
spare_00_aoi22_0/B2                              new:eco_config_hold_n                            tie
spare_00_aoi22_0/Y                               new:eco_config_hold_d                            open
spare_00_sdff_0/D                                new:eco_config_hold_d                            tie
spare_00_sdff_0/CLK                              leaf:fabric_clk                                  tie
spare_00_sdff_0/QN                               new:eco_config_hold_n                            open
spare_00_sdff_0/SE                               pin:u_config_sync.hold[63]$_DFFE_PP_/SE          tie
spare_00_sdff_0/SI                               pin:u_config_sync.hold[63]$_DFFE_PP_/SI          tie
u_config_sync.hold[63]$_DFFE_PP_/SI              new:eco_config_hold_n                            _001513_

# core copy of the bit, on the copy's gated clock with the copy's load term, whose complement
# also clears it in the core reset. In shift mode both clocks are the tester's and the data
# pin is timed from the holding bit, which is clocked about 70 ps earlier at FF, so the bit
# passes four buffers on the way, as the other bits of the copy pass hold buffers.
spare_00_buf_0/A                                 new:eco_config_hold_n                            tie
spare_00_buf_0/Y                                 new:eco_config_hold_delay1                       open
spare_00_buf_1/A                                 new:eco_config_hold_delay1                       tie
spare_00_buf_1/Y                                 new:eco_config_hold_delay2                       open
spare_02_buf_0/A                                 new:eco_config_hold_delay2                       tie
spare_02_buf_0/Y                                 new:eco_config_hold_delay3                       open
spare_02_buf_1/A                                 new:eco_config_hold_delay3                       tie
spare_02_buf_1/Y                                 new:eco_config_hold_late_n                       open
spare_00_nor2_0/A                                net3680                                          tie
spare_00_nor2_0/B                                new:eco_config_hold_late_n                       tie
spare_00_nor2_0/Y                                new:eco_core_hold_d                              open
spare_00_sdff_1/D                                new:eco_core_hold_d                              tie
spare_00_sdff_1/CLK                              leaf:pin:u_config_sync.u_copy_gate.u_icg/GCLK    tie
spare_00_sdff_1/QN                               new:eco_core_hold_n                              open
spare_00_sdff_1/SE                               pin:u_config_sync.core_value[31]$_SDFFE_PP0P_/SE tie
spare_00_sdff_1/SI                               pin:u_config_sync.core_value[31]$_SDFFE_PP0P_/SI tie
u_config_sync.core_value[31]$_SDFFE_PP0P_/SI     new:eco_core_hold_n                              _001133_

# up the west side to the detector, a gate about every 110 um; the first one restores the bit
spare_08_inv_0/A                                 new:eco_core_hold_n                              tie
spare_08_inv_0/Y                                 new:eco_core_hold_mid                            open
spare_28_buf_0/A                                 new:eco_core_hold_mid                            tie
spare_28_buf_0/Y                                 new:eco_core_hold_north                          open

# hold term on the applying channel's offset decision, ahead of the pending set and the divider
spare_51_nor2_0/A                                _035132_                                         tie
spare_51_nor2_0/B                                new:eco_core_hold_north                          tie
spare_51_nor2_0/Y                                new:eco_start_offset                             open
spare_51_inv_0/A                                 new:eco_start_offset                             tie
spare_51_inv_0/Y                                 new:eco_start_offset_n                           open
_087157_/A1                                      new:eco_start_offset_n                           _035132_
remap6682/C                                      new:eco_start_offset_n                           _035132_
