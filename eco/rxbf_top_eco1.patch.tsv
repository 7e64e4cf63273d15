# written by scripts/eco_patch.py, do not edit
# from the layout netlist build/rxbf_top_eco1/patch/layout.v, its DEF build/rxbf_top/def/8_tm2.def and the new netlist build/rxbf_top_eco1/synth/rxbf_top.v
role	instance	cell	inputs	output	from	place_um
gate	spare_02_inv_1_1	sg13g2_inv_1	A=_03805_	Y=eco1_n1	_08606_	872.2 1674.5
gate	spare_02_nand2_1_1	sg13g2_nand2_1	A=eco1_n1 B=u_registers.copy_data[7]	Y=eco1_n2	_08606_	853.9 1674.5
gate	spare_03_nand2_1_1	sg13g2_nand2_1	A=eco1_n2 B=u_registers.errors[7]	Y=eco1_n3	_08607_	1053.1 1663.2
gate	spare_02_inv_1_2	sg13g2_inv_1	A=_00003_	Y=eco1_n4	_08607_	885.1 1670.8
gate	spare_02_nand2_1_2	sg13g2_nand2_1	A=eco1_n4 B=net505	Y=eco1_n5	_08607_	867.4 1667.0
gate	spare_03_nand2_1_2	sg13g2_nand2_1	A=eco1_n3 B=eco1_n5	Y=eco1_n6	_08607_	1057.0 1667.0
gate	spare_03_inv_1_1	sg13g2_inv_1	A=u_registers.errors[7]	Y=eco1_n7	_08169_	1091.5 1670.8
gate	spare_02_nor2_1_1	sg13g2_nor2_1	A=eco1_n7 B=_03573_	Y=eco1_n8	_08169_	879.4 1674.5
gate	spare_03_inv_1_2	sg13g2_inv_1	A=_03668_	Y=eco1_n9	_08169_	1090.1 1663.2
gate	spare_02_nor2_1_2	sg13g2_nor2_1	A=eco1_n9 B=eco1_n8	Y=eco1_n10	_08169_	869.3 1674.5
register	spare_03_sdfrbpq_1_1	sg13g2_sdfrbpq_1	D=eco1_n6 RESET_B=net2326	Q=u_registers.errors[7]	u_registers.errors[7]$_DFF_PP0_	1092.5 1667.0
reconnect	_08169_	sg13g2_o21ai_1	B1=eco1_n10		was _03668_	709.0 1670.8
