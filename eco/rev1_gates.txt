# Gate-level patch of register map revision 1 on release 1.3's netlist
# Each gate line takes a spare cell of its kind from the named group and connects its pins. An
# input left out stays on its group's tie-low cell, so a NOR2 or XNOR2 with one input left out is
# an inverter, and an OA21 or OAI22 with one input left out is an AND2 or OAI21. An AO21 with A1
# and A2 joined, or an AO22 with each pair joined, is an OR2. Each move line takes a pin off its
# net and joins it to another. scripts/eco_patch.py checks the function and writes the resolved
# patch list.
#
# Every net that gains or loses a pin is routed again on M1 to M4 alone, so taps are taken only
# from nets with no wire above M4.

# Data bits 0 and 16 of the ring request, buffered down from the ring node to the register file
gate wd0_a     BUFx4f_ASAP7_75t_L  g58  A=_000964_          Y=eco_wd0_n_a
gate wd0_b     BUFx4f_ASAP7_75t_L  g50  A=eco_wd0_n_a       Y=eco_wd0_n_b
gate wd0_c     BUFx4f_ASAP7_75t_L  g39  A=eco_wd0_n_b       Y=eco_wd0_n
gate wd16_a    INVx2_ASAP7_75t_L   g58  A=_001463_          Y=eco_wd16_a
gate wd16_b    INVx2_ASAP7_75t_L   g50  A=eco_wd16_a        Y=eco_wd16_b
gate wd16_c    INVx2_ASAP7_75t_L   g39  A=eco_wd16_b        Y=eco_wd16

# LINE_ERRORS: short lines clear on bit 0
gate wd0       INVx2_ASAP7_75t_L   g29  A=eco_wd0_n         Y=eco_wd0
gate cls       OA21x2_ASAP7_75t_L  g29  A1=_056735_ B=eco_wd0  Y=eco_clear_short
gate ns        AOI21x1_ASAP7_75t_L g29  A1=_056735_ A2=eco_wd0 B=net6198  Y=eco_keep_short
gate rcs       AO21x1_ASAP7_75t_L  g29  A1=_056735_ A2=eco_wd0 B=net6198  Y=eco_reset_short
move _122389_  A2  eco_clear_short
move _122390_  B   eco_clear_short
move _122394_  A   eco_reset_short
move _114679_  C   eco_keep_short
move _114697_  A   eco_keep_short
move _114700_  A   eco_keep_short
move place4012 A   eco_keep_short
move _114682_  A   eco_keep_short
move _114684_  A   eco_keep_short
move _114686_  A   eco_keep_short
move _114691_  A   eco_keep_short
move _114693_  A   eco_keep_short
move _114695_  A   eco_keep_short

# LINE_ERRORS: long lines clear on bit 16
gate ncll      NAND2x1_ASAP7_75t_L g29  A=_056735_ B=eco_wd16  Y=eco_clear_long_n
gate cll       INVx2_ASAP7_75t_L   g29  A=eco_clear_long_n  Y=eco_clear_long
move _114626_  B   eco_clear_long
move _122385_  A1  eco_clear_long
move _122384_  B   eco_clear_long_n

# FRAME_ERRORS: early starts clear on bit 0
# Bit 0 takes its clear from a complex gate whose inputs also serve other logic, so its output is
# made again from spares and its two loads move over.
gate rwe       NOR2x1_ASAP7_75t_L  g25  A=_056660_ B=eco_wd0_n  Y=eco_write_low
gate nrwe      INVx2_ASAP7_75t_L   g25  A=eco_write_low     Y=eco_write_low_n
gate rce       OAI21x1_ASAP7_75t_L g25  A1=net4080 A2=eco_write_low_n B=net5825  Y=eco_reset_early
gate nce       AO21x1_ASAP7_75t_L  g25  A1=net4080 A2=net4080 B=eco_write_low_n  Y=eco_clear_early_n
gate q0e       NOR2x1_ASAP7_75t_L  g29  A=_000329_          Y=eco_early0
gate e0        OAI21x1_ASAP7_75t_L g29  A1=net4080 A2=eco_write_low_n B=eco_early0  Y=eco_early0_hold
move _114523_  A1  eco_clear_early_n
move _122378_  B   eco_early0_hold
move _122379_  A2  eco_early0_hold
move _122382_  B   eco_reset_early

# FRAME_ERRORS: long frames clear on bit 16
gate wd16n     INVx2_ASAP7_75t_L   g34  A=eco_wd16          Y=eco_wd16_n
gate rwl       NOR2x1_ASAP7_75t_L  g25  A=_056660_ B=eco_wd16_n  Y=eco_write_high
gate nrwl      INVx2_ASAP7_75t_L   g25  A=eco_write_high    Y=eco_write_high_n
gate nlf       OA21x2_ASAP7_75t_L  g25  A1=net4080 A2=eco_write_high_n B=net5825  Y=eco_keep_frames
gate rcl       XNOR2x2_ASAP7_75t_L g25  A=eco_keep_frames   Y=eco_reset_frames
gate q0l       NOR2x1_ASAP7_75t_L  g29  A=_000313_          Y=eco_frames0
gate l0        OAI22x1_ASAP7_75t_L g25  A1=net4080 A2=eco_write_high_n B1=eco_frames0  Y=eco_frames0_hold
move _122371_  B   eco_frames0_hold
move _122372_  A2  eco_frames0_hold
move _114525_  C   eco_keep_frames
move _114529_  A   eco_keep_frames
move _114531_  A   eco_keep_frames
move _114533_  A   eco_keep_frames
move _114538_  A   eco_keep_frames
move place4055 A   eco_keep_frames
move _122376_  A   eco_reset_frames

# ID bits 15:8 read the map revision, 1
# No net of the netlist is the ID decode alone: _056528_ also decodes STATUS, so address bit 1
# is ORed in.
gate nsid      AO22x1_ASAP7_75t_L  g29  A1=_056528_ A2=_056528_ B1=_056253_ B2=_056253_  Y=eco_id_select_n
gate id8       OA21x2_ASAP7_75t_L  g24  A1=net6024 A2=eco_id_select_n B=_056474_  Y=eco_id_bit8
move _114297_  B   eco_id_bit8
