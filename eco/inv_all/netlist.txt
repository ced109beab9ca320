# Invalidate-all netlist patch on the release 1.1 routed database
#
# Each line adds one cell: name, master, its pins and nets, and optionally
# takes=NET, which moves every load of NET (but the new cell's own pin) to
# the new cell's output. A rewire line moves one start-cell pin to a net.
# Net names are those of build/flow/9_eco.v of release 1.1.

# Added state bit, loaded like by_page and clocked from its leaf
# It sits between by_page and its successor in scan chain 6.
cell u_inval.match_all$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L CLK=clknet_leaf_388_core_clock_regs D=eco_match_all_next SE=scan_enable_0_236 SI=clear_all QN=eco_match_all_n
cell eco_match_all_load OAI22x1_ASAP7_75t_L A1=_08321_ A2=net5120 B1=net5066 B2=eco_match_all_n Y=eco_match_all_next
cell eco_match_all_invert INVx1_ASAP7_75t_L A=eco_match_all_n Y=eco_match_all
rewire u_lookup.p2_addr[50]$_DFF_P_ SI eco_match_all_n

# Sweep way clears: (equal or match_all) and the clear term
cell eco_way0_clear AO21x1_ASAP7_75t_L A1=eco_match_all A2=net6965 B=_34238_ Y=eco_net_way0_clear takes=_34238_
cell eco_way1_clear AO21x1_ASAP7_75t_L A1=eco_match_all A2=net6965 B=_34215_ Y=eco_net_way1_clear takes=_34215_
cell eco_way2_clear AO21x1_ASAP7_75t_L A1=eco_match_all A2=net6965 B=_34193_ Y=eco_net_way2_clear takes=_34193_
cell eco_way3_clear OA21x2_ASAP7_75t_L A1=eco_match_all_n A2=_00297_ B=_47200_ Y=eco_net_way3_clear takes=_47200_

# Context marks: the stale mark of every open context
cell eco_context0_mark OA31x2_ASAP7_75t_L A1=eco_match_all_n A2=_49831_ A3=_27748_ B1=_49836_ Y=eco_net_context0_mark takes=_49836_
cell eco_context1_mark OA31x2_ASAP7_75t_L A1=eco_match_all_n A2=_46721_ A3=_27708_ B1=_46726_ Y=eco_net_context1_mark takes=_46726_
cell eco_context2_mark OA31x2_ASAP7_75t_L A1=eco_match_all_n A2=_49915_ A3=_27721_ B1=_49920_ Y=eco_net_context2_mark takes=_49920_
cell eco_context3_mark OA31x2_ASAP7_75t_L A1=eco_match_all_n A2=_49924_ A3=_27696_ B1=_49934_ Y=eco_net_context3_mark takes=_49934_
cell eco_context4_mark OA31x2_ASAP7_75t_L A1=eco_match_all_n A2=_48414_ A3=_27669_ B1=_48419_ Y=eco_net_context4_mark takes=_48419_
cell eco_context5_mark OA31x2_ASAP7_75t_L A1=eco_match_all_n A2=_51591_ A3=_27655_ B1=_51602_ Y=eco_net_context5_mark takes=_51602_
cell eco_context6_force NOR3xp33_ASAP7_75t_L A=eco_match_all_n B=_51990_ C=_27642_ Y=eco_net_context6_force
cell eco_context6_mark OR2x2_ASAP7_75t_L A=_51999_ B=eco_net_context6_force Y=eco_net_context6_mark takes=_51999_
cell eco_context7_mark OA31x2_ASAP7_75t_L A1=eco_match_all_n A2=_51962_ A3=net6550 B1=_51972_ Y=eco_net_context7_mark takes=_51972_
cell eco_context8_mark OA31x2_ASAP7_75t_L A1=eco_match_all_n A2=_51938_ A3=_27734_ B1=_51949_ Y=eco_net_context8_mark takes=_51949_
cell eco_context9_mark OA31x2_ASAP7_75t_L A1=eco_match_all_n A2=_49283_ A3=_27761_ B1=_49288_ Y=eco_net_context9_mark takes=_49288_
cell eco_context10_mark OA31x2_ASAP7_75t_L A1=eco_match_all_n A2=_49540_ A3=net7066 B1=_49550_ Y=eco_net_context10_mark takes=_49550_
cell eco_context11_mark OA31x2_ASAP7_75t_L A1=eco_match_all_n A2=_51289_ A3=_27773_ B1=_51299_ Y=eco_net_context11_mark takes=_51299_
cell eco_context12_force NOR3xp33_ASAP7_75t_L A=eco_match_all_n B=_51385_ C=_27615_ Y=eco_net_context12_force
cell eco_context12_mark OR2x2_ASAP7_75t_L A=_51394_ B=eco_net_context12_force Y=eco_net_context12_mark takes=_51394_
cell eco_context13_mark OA31x2_ASAP7_75t_L A1=eco_match_all_n A2=_51911_ A3=_27602_ B1=_51916_ Y=eco_net_context13_mark takes=_51916_
cell eco_context14_mark OA31x2_ASAP7_75t_L A1=eco_match_all_n A2=_51884_ A3=net6549 B1=_51889_ Y=eco_net_context14_mark takes=_51889_
cell eco_context15_force NOR3xp33_ASAP7_75t_L A=eco_match_all_n B=_51854_ C=net6551 Y=eco_net_context15_force
cell eco_context15_mark OR2x2_ASAP7_75t_L A=_51865_ B=eco_net_context15_force Y=eco_net_context15_mark takes=_51865_

# Walk-cache read and fill blocks
cell eco_walk_read_block OA21x2_ASAP7_75t_L A1=eco_match_all_n A2=_01007_ B=_15201_ Y=eco_net_walk_read_block takes=_15201_
cell eco_walk_fill_block AO21x1_ASAP7_75t_L A1=eco_match_all A2=_15076_ B=_15087_ Y=eco_net_walk_fill_block takes=_15087_

# INV_CMD accepts the word 4 as well as 1 and 2
cell eco_command_bit2 INVx1_ASAP7_75t_L A=_08321_ Y=eco_net_command_bit2
cell eco_command_low AND5x1_ASAP7_75t_L A=net6908 B=net6905 C=net6903 D=net6902 E=_10056_ Y=eco_net_command_low
cell eco_command_high AND4x1_ASAP7_75t_L A=_32697_ B=_32699_ C=_32700_ D=_32705_ Y=eco_net_command_high
cell eco_command_all AND4x1_ASAP7_75t_L A=eco_net_command_low B=eco_net_command_high C=eco_net_command_bit2 D=_32693_ Y=eco_net_command_all
cell eco_command_check OR2x2_ASAP7_75t_L A=_32706_ B=eco_net_command_all Y=eco_net_command_check takes=_32706_

# CONFIG[20] reads 1
cell eco_config_all AO31x2_ASAP7_75t_L A1=_32027_ A2=net6911 A3=_32034_ B=_10585_ Y=eco_net_config_all takes=_10585_
