# kind	instance	cell	stands for	connections (pin=net)
spare	spare_18_9	DFFHQNx1_ASAP7_75t_R	TRAIN_CFG.hold register, QN is ~hold	CLK=clknet_leaf_139_rx_clk_regs D=eco_hold_next QN=u_ahb/u_rx/cfg_hold_reg
spare	spare_15_1	BUFx2_ASAP7_75t_R	write data, ~held_word[28], delayed for hold in shift	A=net3389 Y=eco_hold_data_late
spare	spare_18_1	BUFx2_ASAP7_75t_R	write data, ~held_word[28], delayed for hold in shift	A=eco_hold_data_late Y=eco_hold_data_later
spare	spare_19_0	INVx2_ASAP7_75t_R	write data, held_word[28]	A=eco_hold_data_later Y=eco_hold_data
spare	spare_19_3	NOR2x1_ASAP7_75t_R	TRAIN_CFG write of a 0	A=eco_hold_data B=_11275_ Y=eco_hold_clear
spare	spare_19_7	OR2x2_ASAP7_75t_R	power-up reset or a write of a 0	A=net1098 B=eco_hold_clear Y=eco_hold_reset
spare	spare_19_4	AOI21x1_ASAP7_75t_R	hold next state	A1=u_ahb/u_rx/cfg_hold_reg A2=_11275_ B=eco_hold_reset Y=eco_hold_next
spare	spare_19_6	AND2x2_ASAP7_75t_R	train_start into launch, train_word's next state	A=net1069 B=u_ahb/u_rx/cfg_hold_reg Y=eco_hold_start
spare	spare_15_2	NAND2x1_ASAP7_75t_R	~train_start into train_first's next state	A=_10232_ B=u_ahb/u_rx/cfg_hold_reg Y=eco_hold_first
spare	spare_15_6	AND2x2_ASAP7_75t_R	a preamble and no hold, into training's next state	A=_10232_ B=u_ahb/u_rx/cfg_hold_reg Y=eco_hold_training
spare	spare_18_7	OR2x2_ASAP7_75t_R	no TRAIN_CFG read, or the hold clear	A=_10889_ B=u_ahb/u_rx/cfg_hold_reg Y=eco_hold_read
spare	spare_18_6	AND2x2_ASAP7_75t_R	read back of the hold into result[28]	A=net3083 B=eco_hold_read Y=eco_hold_result
move	_13459_	OA21x2_ASAP7_75t_R	launch, train_word's next state	A1=eco_hold_start
move	_13464_	OR3x1_ASAP7_75t_R	~train_start, train_first's next state	C=eco_hold_first
move	_13478_	AO32x1_ASAP7_75t_R	training's next state	B1=eco_hold_training
move	_14449_	AOI211x1_ASAP7_75t_R	result[28]'s next state	B=eco_hold_result
