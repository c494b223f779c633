# trial change on the routed layout of release 2.1
# pin                                      net                                          replaces

# write_pending also needs hreadyout_q: the old next state is inverted and NORed with QN of
# hreadyout_q
spare_00_inv_0/A                           pin:u_registers.write_pending$_SDFF_PP0_/D   tie
spare_00_inv_0/Y                           new:eco_write_taken_n                        open
spare_00_nor2_0/A                          new:eco_write_taken_n                        tie
spare_00_nor2_0/B                          pin:u_registers.hreadyout_q$_SDFF_PP1_/QN    tie
spare_00_nor2_0/Y                          new:eco_write_taken                          open
u_registers.write_pending$_SDFF_PP0_/D     new:eco_write_taken                          _053004_

# third stage of the acknowledge synchronizer, holding the true value; its QN takes over the
# two functional loads of the second stage, and the second stage keeps its scan load
spare_00_inv_1/A                           pin:u_config_sync.u_ack_sync.q$_DFF_P_/QN    tie
spare_00_inv_1/Y                           new:eco_ack_sync_stage                       open
spare_00_sdff_0/D                          new:eco_ack_sync_stage                       tie
spare_00_sdff_0/CLK                        leaf:fabric_clk                              tie
spare_00_sdff_0/QN                         new:eco_ack_sync_n                           open
_068495_/A                                 new:eco_ack_sync_n                           _006875_
remap7079/B2                               new:eco_ack_sync_n                           _006875_

# the new stage joins chain 0 between two flip-flops of its leaf
spare_00_sdff_0/SE                         pin:u_config_sync.hold[252]$_DFFE_PP_/SE     tie
spare_00_sdff_0/SI                         pin:u_config_sync.hold[252]$_DFFE_PP_/SI     tie
u_config_sync.hold[252]$_DFFE_PP_/SI       new:eco_ack_sync_n                           _001500_
