# Written by scripts/metal_eco_plan.py from release 1.5's final netlist and DEF.
# gate: unit, spare, cell, function, output <- inputs
gate scheduler spare_82_flop_0 SDFHx1_ASAP7_75t_R flop - -
gate scheduler spare_83_flop_0 SDFHx1_ASAP7_75t_R flop - -
gate cdc spare_51_pflop_0 SDFHx1_ASAP7_75t_R pflop - -
gate scheduler spare_82_aoi21_0 AOI21x1_ASAP7_75t_R aoi21 eco_at_max_d spare_82_flop_0_scan eco_at_max_next_n _041113_
gate scheduler spare_52_aoi21_0 AOI21x1_ASAP7_75t_R aoi21 eco_saturated_d spare_83_flop_0_scan eco_saturated_set_n _031915_
gate cdc spare_51_aoi22_0 AOI22x1_ASAP7_75t_R aoi22 eco_saturated_p_d _031518_ eco_saturated_new_n eco_capture_n spare_51_pflop_0_scan
gate scheduler spare_83_inv_1 INVx1_ASAP7_75t_R inv eco_at_max spare_82_flop_0_scan
gate scheduler spare_82_mux_0 AO22x1_ASAP7_75t_R or2 eco_bit0_hold_n _010807_ eco_at_max
gate scheduler spare_87_nor2_0 NOR2x1_ASAP7_75t_R nor2 eco_east_1_0 _010815_ _010817_
gate scheduler spare_87_nor2_1 NOR2x1_ASAP7_75t_R nor2 eco_east_1_1 _010814_ _010816_
gate scheduler spare_80_nor2_0 NOR2x1_ASAP7_75t_R nor2 eco_east_1_2 _010818_ _010822_
gate scheduler spare_80_nor2_1 NOR2x1_ASAP7_75t_R nor2 eco_east_1_3 _010819_ _010833_
gate scheduler spare_80_oai21_0 OAI21x1_ASAP7_75t_R nor2 eco_east_1_4 _010832_ _010834_
gate scheduler spare_81_nor2_0 NOR2x1_ASAP7_75t_R nor2 eco_east_1_5 _010838_ _010837_
gate scheduler spare_81_nor2_1 NOR2x1_ASAP7_75t_R nor2 eco_east_1_6 _010835_ _010836_
gate scheduler spare_80_nand2_1 NAND2x1_ASAP7_75t_R nand2 eco_east_2_0 eco_east_1_4 eco_east_1_2
gate scheduler spare_81_nand2_1 NAND2x1_ASAP7_75t_R nand2 eco_east_2_1 eco_east_1_5 eco_east_1_6
gate scheduler spare_87_nand2_1 NAND2x1_ASAP7_75t_R nand2 eco_east_2_2 eco_east_1_0 eco_east_1_1
gate scheduler spare_81_oai21_0 OAI21x1_ASAP7_75t_R nor2 eco_east_3_0 eco_east_2_1 eco_east_2_0
gate scheduler spare_81_nand2_0 NAND2x1_ASAP7_75t_R nand2 eco_east_4_0 eco_east_3_0 eco_east_1_3
gate scheduler spare_88_nor2_0 NOR2x1_ASAP7_75t_R nor2 eco_east_5_0 eco_east_4_0 eco_east_2_2
gate scheduler spare_83_nor2_0 NOR2x1_ASAP7_75t_R nor2 eco_west_1_0 _045333_ _010808_
gate scheduler spare_82_nor2_1 NOR2x1_ASAP7_75t_R nor2 eco_west_1_1 _010809_ _010810_
gate scheduler spare_82_nor2_0 NOR2x1_ASAP7_75t_R nor2 eco_west_1_2 _010811_ _010812_
gate scheduler spare_83_nor2_1 NOR2x1_ASAP7_75t_R nor2 eco_west_1_3 _010827_ _010826_
gate scheduler spare_82_oai21_0 OAI21x1_ASAP7_75t_R nor2 eco_west_1_4 _010825_ _010823_
gate scheduler spare_83_oai21_0 OAI21x1_ASAP7_75t_R nor2 eco_west_1_5 _010828_ _010830_
gate scheduler spare_52_nor2_1 NOR2x1_ASAP7_75t_R nor2 eco_west_1_6 _010813_ _010824_
gate scheduler spare_52_nor2_0 NOR2x1_ASAP7_75t_R nor2 eco_west_1_7 _010829_ _010831_
gate scheduler spare_84_nor2_1 NOR2x1_ASAP7_75t_R nor2 eco_west_1_8 _010820_ _010821_
gate scheduler spare_52_nand2_1 NAND2x1_ASAP7_75t_R nand2 eco_west_2_0 eco_west_1_7 eco_west_1_6
gate scheduler spare_83_nand2_1 NAND2x1_ASAP7_75t_R nand2 eco_west_2_1 eco_west_1_5 eco_west_1_0
gate scheduler spare_52_nand2_0 NAND2x1_ASAP7_75t_R nand2 eco_west_2_2 eco_west_1_3 eco_west_1_4
gate scheduler spare_84_nand2_1 NAND2x1_ASAP7_75t_R nand2 eco_west_2_3 eco_west_1_8 eco_west_1_2
gate scheduler spare_52_oai21_0 OAI21x1_ASAP7_75t_R nor2 eco_west_3_0 eco_west_2_2 eco_west_2_0
gate scheduler spare_84_nor2_0 NOR2x1_ASAP7_75t_R nor2 eco_west_3_1 eco_west_2_1 eco_west_2_3
gate scheduler spare_84_nand2_0 NAND2x1_ASAP7_75t_R nand2 eco_west_4_0 eco_west_3_0 eco_west_1_1
gate scheduler spare_88_buf_0 BUFx2_ASAP7_75t_R buf eco_east_0 eco_east_5_0
gate scheduler spare_84_aoi21_0 AOI21x1_ASAP7_75t_R nand2 eco_ones_1_1 eco_west_3_1 eco_east_0
gate scheduler spare_84_oai21_0 OAI21x1_ASAP7_75t_R nor2 eco_ones_counting eco_ones_1_1 eco_west_4_0
gate scheduler spare_61_nand2_1 NAND2x1_ASAP7_75t_R nand2 eco_at_max_next_n eco_ones_counting _010807_
gate scheduler spare_50_nor2_0 NOR2x1_ASAP7_75t_R nor2 eco_leaf_counting _008544_ _045333_
gate scheduler spare_51_nand2_1 NAND2x1_ASAP7_75t_R nand2 eco_saturated_set_n eco_leaf_counting eco_at_max
gate cdc spare_51_nor2_1 NOR2x1_ASAP7_75t_R nor2 eco_saturated_new spare_83_flop_0_scan net6070
gate cdc spare_51_inv_1 INVx1_ASAP7_75t_R inv eco_saturated_new_n eco_saturated_new
gate cdc spare_51_inv_0 INVx1_ASAP7_75t_R inv eco_capture_n _031518_
gate apb_regs spare_60_mux_0 AO22x1_ASAP7_75t_R or2 eco_status_read_n _031526_ _022321_
gate apb_regs spare_60_oai21_0 OAI21x1_ASAP7_75t_R oai21 eco_status_16_d eco_status_read_n spare_51_pflop_0_scan _048863_
# register: the change's register and the spare flop that holds it
register cycles_at_max spare_82_flop_0
register cycles_saturated spare_83_flop_0
register cycles_saturated_p spare_51_pflop_0
# connect: cell, pin, net before, net after
connect spare_82_aoi21_0 A1 spare_82_low spare_82_flop_0_scan
connect spare_82_aoi21_0 A2 spare_82_low eco_at_max_next_n
connect spare_82_aoi21_0 B spare_82_low _041113_
connect spare_82_aoi21_0 Y - eco_at_max_d
connect spare_82_flop_0 D spare_82_low eco_at_max_d
connect spare_52_aoi21_0 A1 spare_52_low spare_83_flop_0_scan
connect spare_52_aoi21_0 A2 spare_52_low eco_saturated_set_n
connect spare_52_aoi21_0 B spare_52_low _031915_
connect spare_52_aoi21_0 Y - eco_saturated_d
connect spare_83_flop_0 D spare_83_low eco_saturated_d
connect spare_51_aoi22_0 A1 spare_51_low _031518_
connect spare_51_aoi22_0 A2 spare_51_low eco_saturated_new_n
connect spare_51_aoi22_0 B1 spare_51_low eco_capture_n
connect spare_51_aoi22_0 B2 spare_51_low spare_51_pflop_0_scan
connect spare_51_aoi22_0 Y - eco_saturated_p_d
connect spare_51_pflop_0 D spare_51_low eco_saturated_p_d
connect spare_83_inv_1 A spare_83_low spare_82_flop_0_scan
connect spare_83_inv_1 Y - eco_at_max
connect spare_82_mux_0 A1 spare_82_high _010807_
connect spare_82_mux_0 B1 spare_82_high eco_at_max
connect spare_82_mux_0 Y - eco_bit0_hold_n
connect _072155_ A _010807_ eco_bit0_hold_n
connect _094732_ A2 _010807_ eco_bit0_hold_n
connect _105422_ A1 _010807_ eco_bit0_hold_n
connect spare_87_nor2_0 A spare_87_high _010815_
connect spare_87_nor2_0 B spare_87_high _010817_
connect spare_87_nor2_0 Y - eco_east_1_0
connect spare_87_nor2_1 A spare_87_high _010814_
connect spare_87_nor2_1 B spare_87_high _010816_
connect spare_87_nor2_1 Y - eco_east_1_1
connect spare_80_nor2_0 A spare_80_high _010818_
connect spare_80_nor2_0 B spare_80_high _010822_
connect spare_80_nor2_0 Y - eco_east_1_2
connect spare_80_nor2_1 A spare_80_high _010819_
connect spare_80_nor2_1 B spare_80_high _010833_
connect spare_80_nor2_1 Y - eco_east_1_3
connect spare_80_oai21_0 A1 spare_80_low _010832_
connect spare_80_oai21_0 A2 spare_80_low _010834_
connect spare_80_oai21_0 B spare_80_low spare_80_high
connect spare_80_oai21_0 Y - eco_east_1_4
connect spare_81_nor2_0 A spare_81_high _010838_
connect spare_81_nor2_0 B spare_81_high _010837_
connect spare_81_nor2_0 Y - eco_east_1_5
connect spare_81_nor2_1 A spare_81_high _010835_
connect spare_81_nor2_1 B spare_81_high _010836_
connect spare_81_nor2_1 Y - eco_east_1_6
connect spare_80_nand2_1 A spare_80_low eco_east_1_4
connect spare_80_nand2_1 B spare_80_low eco_east_1_2
connect spare_80_nand2_1 Y - eco_east_2_0
connect spare_81_nand2_1 A spare_81_low eco_east_1_5
connect spare_81_nand2_1 B spare_81_low eco_east_1_6
connect spare_81_nand2_1 Y - eco_east_2_1
connect spare_87_nand2_1 A spare_87_low eco_east_1_0
connect spare_87_nand2_1 B spare_87_low eco_east_1_1
connect spare_87_nand2_1 Y - eco_east_2_2
connect spare_81_oai21_0 A1 spare_81_low eco_east_2_1
connect spare_81_oai21_0 A2 spare_81_low eco_east_2_0
connect spare_81_oai21_0 B spare_81_low spare_81_high
connect spare_81_oai21_0 Y - eco_east_3_0
connect spare_81_nand2_0 A spare_81_low eco_east_3_0
connect spare_81_nand2_0 B spare_81_low eco_east_1_3
connect spare_81_nand2_0 Y - eco_east_4_0
connect spare_88_nor2_0 A spare_88_high eco_east_4_0
connect spare_88_nor2_0 B spare_88_high eco_east_2_2
connect spare_88_nor2_0 Y - eco_east_5_0
connect spare_83_nor2_0 A spare_83_high _045333_
connect spare_83_nor2_0 B spare_83_high _010808_
connect spare_83_nor2_0 Y - eco_west_1_0
connect spare_82_nor2_1 A spare_82_high _010809_
connect spare_82_nor2_1 B spare_82_high _010810_
connect spare_82_nor2_1 Y - eco_west_1_1
connect spare_82_nor2_0 A spare_82_high _010811_
connect spare_82_nor2_0 B spare_82_high _010812_
connect spare_82_nor2_0 Y - eco_west_1_2
connect spare_83_nor2_1 A spare_83_high _010827_
connect spare_83_nor2_1 B spare_83_high _010826_
connect spare_83_nor2_1 Y - eco_west_1_3
connect spare_82_oai21_0 A1 spare_82_low _010825_
connect spare_82_oai21_0 A2 spare_82_low _010823_
connect spare_82_oai21_0 B spare_82_low spare_82_high
connect spare_82_oai21_0 Y - eco_west_1_4
connect spare_83_oai21_0 A1 spare_83_low _010828_
connect spare_83_oai21_0 A2 spare_83_low _010830_
connect spare_83_oai21_0 B spare_83_low spare_83_high
connect spare_83_oai21_0 Y - eco_west_1_5
connect spare_52_nor2_1 A spare_52_high _010813_
connect spare_52_nor2_1 B spare_52_high _010824_
connect spare_52_nor2_1 Y - eco_west_1_6
connect spare_52_nor2_0 A spare_52_high _010829_
connect spare_52_nor2_0 B spare_52_high _010831_
connect spare_52_nor2_0 Y - eco_west_1_7
connect spare_84_nor2_1 A spare_84_high _010820_
connect spare_84_nor2_1 B spare_84_high _010821_
connect spare_84_nor2_1 Y - eco_west_1_8
connect spare_52_nand2_1 A spare_52_low eco_west_1_7
connect spare_52_nand2_1 B spare_52_low eco_west_1_6
connect spare_52_nand2_1 Y - eco_west_2_0
connect spare_83_nand2_1 A spare_83_low eco_west_1_5
connect spare_83_nand2_1 B spare_83_low eco_west_1_0
connect spare_83_nand2_1 Y - eco_west_2_1
connect spare_52_nand2_0 A spare_52_low eco_west_1_3
connect spare_52_nand2_0 B spare_52_low eco_west_1_4
connect spare_52_nand2_0 Y - eco_west_2_2
connect spare_84_nand2_1 A spare_84_low eco_west_1_8
connect spare_84_nand2_1 B spare_84_low eco_west_1_2
connect spare_84_nand2_1 Y - eco_west_2_3
connect spare_52_oai21_0 A1 spare_52_low eco_west_2_2
connect spare_52_oai21_0 A2 spare_52_low eco_west_2_0
connect spare_52_oai21_0 B spare_52_low spare_52_high
connect spare_52_oai21_0 Y - eco_west_3_0
connect spare_84_nor2_0 A spare_84_high eco_west_2_1
connect spare_84_nor2_0 B spare_84_high eco_west_2_3
connect spare_84_nor2_0 Y - eco_west_3_1
connect spare_84_nand2_0 A spare_84_low eco_west_3_0
connect spare_84_nand2_0 B spare_84_low eco_west_1_1
connect spare_84_nand2_0 Y - eco_west_4_0
connect spare_88_buf_0 A spare_88_high eco_east_5_0
connect spare_88_buf_0 Y - eco_east_0
connect spare_84_aoi21_0 A1 spare_84_low eco_west_3_1
connect spare_84_aoi21_0 A2 spare_84_low eco_east_0
connect spare_84_aoi21_0 Y - eco_ones_1_1
connect spare_84_oai21_0 A1 spare_84_low eco_ones_1_1
connect spare_84_oai21_0 A2 spare_84_low eco_west_4_0
connect spare_84_oai21_0 B spare_84_low spare_84_high
connect spare_84_oai21_0 Y - eco_ones_counting
connect spare_61_nand2_1 A spare_61_low eco_ones_counting
connect spare_61_nand2_1 B spare_61_low _010807_
connect spare_61_nand2_1 Y - eco_at_max_next_n
connect spare_50_nor2_0 A spare_50_high _008544_
connect spare_50_nor2_0 B spare_50_high _045333_
connect spare_50_nor2_0 Y - eco_leaf_counting
connect spare_51_nand2_1 A spare_51_low eco_leaf_counting
connect spare_51_nand2_1 B spare_51_low eco_at_max
connect spare_51_nand2_1 Y - eco_saturated_set_n
connect spare_51_nor2_1 A spare_51_high spare_83_flop_0_scan
connect spare_51_nor2_1 B spare_51_high net6070
connect spare_51_nor2_1 Y - eco_saturated_new
connect spare_51_inv_1 A spare_51_low eco_saturated_new
connect spare_51_inv_1 Y - eco_saturated_new_n
connect spare_51_inv_0 A spare_51_low _031518_
connect spare_51_inv_0 Y - eco_capture_n
connect spare_60_mux_0 A1 spare_60_high _031526_
connect spare_60_mux_0 B1 spare_60_high _022321_
connect spare_60_mux_0 Y - eco_status_read_n
connect spare_60_oai21_0 A1 spare_60_low eco_status_read_n
connect spare_60_oai21_0 A2 spare_60_low spare_51_pflop_0_scan
connect spare_60_oai21_0 B spare_60_low _048863_
connect spare_60_oai21_0 Y - eco_status_16_d
connect u_apb_regs.prdata[16]$_SDFFE_PP0P_ D _048864_ eco_status_16_d
# nets whose pins change, with the top layer of their wires in release 1.5
net _008544_ M4
net _010807_ M3
net _010808_ M4
net _010809_ M4
net _010810_ M4
net _010811_ M3
net _010812_ M3
net _010813_ M3
net _010814_ M3
net _010815_ M4
net _010816_ M4
net _010817_ M3
net _010818_ M3
net _010819_ M3
net _010820_ M7
net _010821_ M7
net _010822_ M3
net _010823_ M3
net _010824_ M3
net _010825_ M4
net _010826_ M4
net _010827_ M3
net _010828_ M3
net _010829_ M3
net _010830_ M3
net _010831_ M4
net _010832_ M4
net _010833_ M4
net _010834_ M3
net _010835_ M4
net _010836_ M3
net _010837_ M3
net _010838_ M4
net _022321_ M4
net _031518_ M4
net _031526_ M5
net _031915_ M4
net _041113_ M3
net _045333_ M5
net _048863_ M2
net _048864_ M3
net eco_at_max -
net eco_at_max_d -
net eco_at_max_next_n -
net eco_bit0_hold_n -
net eco_capture_n -
net eco_east_0 -
net eco_east_1_0 -
net eco_east_1_1 -
net eco_east_1_2 -
net eco_east_1_3 -
net eco_east_1_4 -
net eco_east_1_5 -
net eco_east_1_6 -
net eco_east_2_0 -
net eco_east_2_1 -
net eco_east_2_2 -
net eco_east_3_0 -
net eco_east_4_0 -
net eco_east_5_0 -
net eco_leaf_counting -
net eco_ones_1_1 -
net eco_ones_counting -
net eco_saturated_d -
net eco_saturated_new -
net eco_saturated_new_n -
net eco_saturated_p_d -
net eco_saturated_set_n -
net eco_status_16_d -
net eco_status_read_n -
net eco_west_1_0 -
net eco_west_1_1 -
net eco_west_1_2 -
net eco_west_1_3 -
net eco_west_1_4 -
net eco_west_1_5 -
net eco_west_1_6 -
net eco_west_1_7 -
net eco_west_1_8 -
net eco_west_2_0 -
net eco_west_2_1 -
net eco_west_2_2 -
net eco_west_2_3 -
net eco_west_3_0 -
net eco_west_3_1 -
net eco_west_4_0 -
net net6070 M4
net spare_50_high M3
net spare_51_high M3
net spare_51_low M3
net spare_51_pflop_0_scan M4
net spare_52_high M3
net spare_52_low M3
net spare_60_high M3
net spare_60_low M3
net spare_61_low M3
net spare_80_high M3
net spare_80_low M3
net spare_81_high M3
net spare_81_low M3
net spare_82_flop_0_scan M4
net spare_82_high M3
net spare_82_low M3
net spare_83_flop_0_scan M4
net spare_83_high M3
net spare_83_low M3
net spare_84_high M3
net spare_84_low M3
net spare_87_high M3
net spare_87_low M3
net spare_88_high M3
