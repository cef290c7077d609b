# Resolved patch list of register map revision 1, written by scripts/eco_patch.py
# from eco/rev1_gates.txt on 7_eco.v; do not edit
spare	spare_g58_BUFx4f_10	BUFx4f_ASAP7_75t_L	wd0_a
spare	spare_g50_BUFx4f_10	BUFx4f_ASAP7_75t_L	wd0_b
spare	spare_g39_BUFx4f_10	BUFx4f_ASAP7_75t_L	wd0_c
spare	spare_g58_INVx2_00	INVx2_ASAP7_75t_L	wd16_a
spare	spare_g50_INVx2_00	INVx2_ASAP7_75t_L	wd16_b
spare	spare_g39_INVx2_00	INVx2_ASAP7_75t_L	wd16_c
spare	spare_g29_INVx2_00	INVx2_ASAP7_75t_L	wd0
spare	spare_g29_OA21x2_10	OA21x2_ASAP7_75t_L	cls
spare	spare_g29_AOI21x1_10	AOI21x1_ASAP7_75t_L	ns
spare	spare_g29_AO21x1_10	AO21x1_ASAP7_75t_L	rcs
spare	spare_g29_NAND2x1_00	NAND2x1_ASAP7_75t_L	ncll
spare	spare_g29_INVx2_01	INVx2_ASAP7_75t_L	cll
spare	spare_g25_NOR2x1_10	NOR2x1_ASAP7_75t_L	rwe
spare	spare_g25_INVx2_00	INVx2_ASAP7_75t_L	nrwe
spare	spare_g25_OAI21x1_10	OAI21x1_ASAP7_75t_L	rce
spare	spare_g25_AO21x1_10	AO21x1_ASAP7_75t_L	nce
spare	spare_g29_NOR2x1_10	NOR2x1_ASAP7_75t_L	q0e
spare	spare_g29_OAI21x1_10	OAI21x1_ASAP7_75t_L	e0
spare	spare_g34_INVx2_00	INVx2_ASAP7_75t_L	wd16n
spare	spare_g25_NOR2x1_11	NOR2x1_ASAP7_75t_L	rwl
spare	spare_g25_INVx2_01	INVx2_ASAP7_75t_L	nrwl
spare	spare_g25_OA21x2_10	OA21x2_ASAP7_75t_L	nlf
spare	spare_g25_XNOR2x2_10	XNOR2x2_ASAP7_75t_L	rcl
spare	spare_g29_NOR2x1_11	NOR2x1_ASAP7_75t_L	q0l
spare	spare_g25_OAI22x1_10	OAI22x1_ASAP7_75t_L	l0
spare	spare_g29_AO22x1_10	AO22x1_ASAP7_75t_L	nsid
spare	spare_g24_OA21x2_10	OA21x2_ASAP7_75t_L	id8
connect	spare_g58_BUFx4f_10	A	spare_g58_tie1	_000964_
connect	spare_g58_BUFx4f_10	Y	-	eco_wd0_n_a
connect	spare_g50_BUFx4f_10	A	spare_g50_tie1	eco_wd0_n_a
connect	spare_g50_BUFx4f_10	Y	-	eco_wd0_n_b
connect	spare_g39_BUFx4f_10	A	spare_g39_tie1	eco_wd0_n_b
connect	spare_g39_BUFx4f_10	Y	-	eco_wd0_n
connect	spare_g58_INVx2_00	A	spare_g58_tie0	_001463_
connect	spare_g58_INVx2_00	Y	-	eco_wd16_a
connect	spare_g50_INVx2_00	A	spare_g50_tie0	eco_wd16_a
connect	spare_g50_INVx2_00	Y	-	eco_wd16_b
connect	spare_g39_INVx2_00	A	spare_g39_tie0	eco_wd16_b
connect	spare_g39_INVx2_00	Y	-	eco_wd16
connect	spare_g29_INVx2_00	A	spare_g29_tie0	eco_wd0_n
connect	spare_g29_INVx2_00	Y	-	eco_wd0
connect	spare_g29_OA21x2_10	A1	spare_g29_tie0	_056735_
connect	spare_g29_OA21x2_10	B	spare_g29_tie0	eco_wd0
connect	spare_g29_OA21x2_10	Y	-	eco_clear_short
connect	spare_g29_AOI21x1_10	A1	spare_g29_tie1	_056735_
connect	spare_g29_AOI21x1_10	A2	spare_g29_tie0	eco_wd0
connect	spare_g29_AOI21x1_10	B	spare_g29_tie1	net6198
connect	spare_g29_AOI21x1_10	Y	-	eco_keep_short
connect	spare_g29_AO21x1_10	A1	spare_g29_tie1	_056735_
connect	spare_g29_AO21x1_10	A2	spare_g29_tie0	eco_wd0
connect	spare_g29_AO21x1_10	B	spare_g29_tie1	net6198
connect	spare_g29_AO21x1_10	Y	-	eco_reset_short
connect	spare_g29_NAND2x1_00	A	spare_g29_tie0	_056735_
connect	spare_g29_NAND2x1_00	B	spare_g29_tie1	eco_wd16
connect	spare_g29_NAND2x1_00	Y	-	eco_clear_long_n
connect	spare_g29_INVx2_01	A	spare_g29_tie1	eco_clear_long_n
connect	spare_g29_INVx2_01	Y	-	eco_clear_long
connect	spare_g25_NOR2x1_10	A	spare_g25_tie1	_056660_
connect	spare_g25_NOR2x1_10	B	spare_g25_tie0	eco_wd0_n
connect	spare_g25_NOR2x1_10	Y	-	eco_write_low
connect	spare_g25_INVx2_00	A	spare_g25_tie0	eco_write_low
connect	spare_g25_INVx2_00	Y	-	eco_write_low_n
connect	spare_g25_OAI21x1_10	A1	spare_g25_tie0	net4080
connect	spare_g25_OAI21x1_10	A2	spare_g25_tie1	eco_write_low_n
connect	spare_g25_OAI21x1_10	B	spare_g25_tie0	net5825
connect	spare_g25_OAI21x1_10	Y	-	eco_reset_early
connect	spare_g25_AO21x1_10	A1	spare_g25_tie1	net4080
connect	spare_g25_AO21x1_10	A2	spare_g25_tie0	net4080
connect	spare_g25_AO21x1_10	B	spare_g25_tie1	eco_write_low_n
connect	spare_g25_AO21x1_10	Y	-	eco_clear_early_n
connect	spare_g29_NOR2x1_10	A	spare_g29_tie1	_000329_
connect	spare_g29_NOR2x1_10	Y	-	eco_early0
connect	spare_g29_OAI21x1_10	A1	spare_g29_tie0	net4080
connect	spare_g29_OAI21x1_10	A2	spare_g29_tie1	eco_write_low_n
connect	spare_g29_OAI21x1_10	B	spare_g29_tie0	eco_early0
connect	spare_g29_OAI21x1_10	Y	-	eco_early0_hold
connect	spare_g34_INVx2_00	A	spare_g34_tie0	eco_wd16
connect	spare_g34_INVx2_00	Y	-	eco_wd16_n
connect	spare_g25_NOR2x1_11	A	spare_g25_tie1	_056660_
connect	spare_g25_NOR2x1_11	B	spare_g25_tie0	eco_wd16_n
connect	spare_g25_NOR2x1_11	Y	-	eco_write_high
connect	spare_g25_INVx2_01	A	spare_g25_tie1	eco_write_high
connect	spare_g25_INVx2_01	Y	-	eco_write_high_n
connect	spare_g25_OA21x2_10	A1	spare_g25_tie0	net4080
connect	spare_g25_OA21x2_10	A2	spare_g25_tie1	eco_write_high_n
connect	spare_g25_OA21x2_10	B	spare_g25_tie0	net5825
connect	spare_g25_OA21x2_10	Y	-	eco_keep_frames
connect	spare_g25_XNOR2x2_10	A	spare_g25_tie1	eco_keep_frames
connect	spare_g25_XNOR2x2_10	Y	-	eco_reset_frames
connect	spare_g29_NOR2x1_11	A	spare_g29_tie1	_000313_
connect	spare_g29_NOR2x1_11	Y	-	eco_frames0
connect	spare_g25_OAI22x1_10	A1	spare_g25_tie1	net4080
connect	spare_g25_OAI22x1_10	A2	spare_g25_tie0	eco_write_high_n
connect	spare_g25_OAI22x1_10	B1	spare_g25_tie1	eco_frames0
connect	spare_g25_OAI22x1_10	Y	-	eco_frames0_hold
connect	spare_g29_AO22x1_10	A1	spare_g29_tie1	_056528_
connect	spare_g29_AO22x1_10	A2	spare_g29_tie0	_056528_
connect	spare_g29_AO22x1_10	B1	spare_g29_tie1	_056253_
connect	spare_g29_AO22x1_10	B2	spare_g29_tie0	_056253_
connect	spare_g29_AO22x1_10	Y	-	eco_id_select_n
connect	spare_g24_OA21x2_10	A1	spare_g24_tie0	net6024
connect	spare_g24_OA21x2_10	A2	spare_g24_tie1	eco_id_select_n
connect	spare_g24_OA21x2_10	B	spare_g24_tie0	_056474_
connect	spare_g24_OA21x2_10	Y	-	eco_id_bit8
connect	_122389_	A2	_056735_	eco_clear_short
connect	_122390_	B	_056735_	eco_clear_short
connect	_122394_	A	_063083_	eco_reset_short
connect	_114679_	C	_056736_	eco_keep_short
connect	_114697_	A	_056736_	eco_keep_short
connect	_114700_	A	_056736_	eco_keep_short
connect	place4012	A	_056736_	eco_keep_short
connect	_114682_	A	net4011	eco_keep_short
connect	_114684_	A	net4011	eco_keep_short
connect	_114686_	A	net4011	eco_keep_short
connect	_114691_	A	net4011	eco_keep_short
connect	_114693_	A	net4011	eco_keep_short
connect	_114695_	A	net4011	eco_keep_short
connect	_114626_	B	_056735_	eco_clear_long
connect	_122385_	A1	_056735_	eco_clear_long
connect	_122384_	B	net4081	eco_clear_long_n
connect	_114523_	A1	net4080	eco_clear_early_n
connect	_122378_	B	_063073_	eco_early0_hold
connect	_122379_	A2	_063073_	eco_early0_hold
connect	_122382_	B	_063071_	eco_reset_early
connect	_122371_	B	_063068_	eco_frames0_hold
connect	_122372_	A2	_063068_	eco_frames0_hold
connect	_114525_	C	_056661_	eco_keep_frames
connect	_114529_	A	_056661_	eco_keep_frames
connect	_114531_	A	_056661_	eco_keep_frames
connect	_114533_	A	_056661_	eco_keep_frames
connect	_114538_	A	_056661_	eco_keep_frames
connect	place4055	A	_056661_	eco_keep_frames
connect	_122376_	A	_063071_	eco_reset_frames
connect	_114297_	B	_056474_	eco_id_bit8
net	_000313_	gains a pin
net	_000329_	gains a pin
net	_000964_	gains a pin
net	_001463_	gains a pin
net	_056253_	gains a pin
net	_056474_	gains a pin
net	_056528_	gains a pin
net	_056660_	gains a pin
net	_056661_	loses a pin
net	_056735_	gains a pin
net	_056736_	loses a pin
net	_063068_	loses a pin
net	_063071_	loses a pin
net	_063073_	loses a pin
net	_063083_	loses a pin
net	eco_clear_early_n	new
net	eco_clear_long	new
net	eco_clear_long_n	new
net	eco_clear_short	new
net	eco_early0	new
net	eco_early0_hold	new
net	eco_frames0	new
net	eco_frames0_hold	new
net	eco_id_bit8	new
net	eco_id_select_n	new
net	eco_keep_frames	new
net	eco_keep_short	new
net	eco_reset_early	new
net	eco_reset_frames	new
net	eco_reset_short	new
net	eco_wd0	new
net	eco_wd0_n	new
net	eco_wd0_n_a	new
net	eco_wd0_n_b	new
net	eco_wd16	new
net	eco_wd16_a	new
net	eco_wd16_b	new
net	eco_wd16_n	new
net	eco_write_high	new
net	eco_write_high_n	new
net	eco_write_low	new
net	eco_write_low_n	new
net	net4011	loses a pin
net	net4080	gains a pin
net	net4081	loses a pin
net	net5825	gains a pin
net	net6024	gains a pin
net	net6198	gains a pin
net	spare_g24_tie0	loses a pin
net	spare_g24_tie1	loses a pin
net	spare_g25_tie0	loses a pin
net	spare_g25_tie1	loses a pin
net	spare_g29_tie0	loses a pin
net	spare_g29_tie1	loses a pin
net	spare_g34_tie0	loses a pin
net	spare_g39_tie0	loses a pin
net	spare_g39_tie1	loses a pin
net	spare_g50_tie0	loses a pin
net	spare_g50_tie1	loses a pin
net	spare_g58_tie0	loses a pin
net	spare_g58_tie1	loses a pin
# spare_g29_OA21x2_10/A2 stays on spare_g29_tie1
# spare_g29_NOR2x1_10/B stays on spare_g29_tie0
# spare_g25_XNOR2x2_10/B stays on spare_g25_tie0
# spare_g29_NOR2x1_11/B stays on spare_g29_tie0
# spare_g25_OAI22x1_10/B2 stays on spare_g25_tie0
