# written by scripts/eco2_table.py, do not edit
# from the layout netlist build/rxbf_top_eco2/patch/layout.v, its DEF build/rxbf_top_eco1/def/8_eco1.def and the new netlist build/rxbf_top_eco2/synth/rxbf_top.v
role	instance	cell	inputs	output	from	place_um
gate	spare_05_mux2_1_1	sg13g2_mux2_1	A0=net852 A1=tie S=u_sequencer.cascade_flush	X=eco2_n1	head_now	1881.1 1640.5
reconnect	_04954_	sg13g2_nor2_1	B=eco2_n1		head_now, was net852	1627.2 1663.2
reconnect	_04961_	sg13g2_nand3_1	B=eco2_n1		head_now, was net852	1774.6 1659.4
reconnect	_04968_	sg13g2_o21ai_1	A1=eco2_n1		head_now, was net852	1774.1 1663.2
gate	spare_04_nor2_1_2	sg13g2_nor2_1	A=_04745_ B=net2741	Y=eco2_n2	datapath_enable	1496.2 1629.2
gate	spare_04_inv_1_2	sg13g2_inv_1	A=eco2_n2	Y=eco2_n3	datapath_enable	1513.4 1633.0
reconnect	u_cascade.datapath_enable$_DFF_PP0_	sg13g2_sdfrbpq_1	D=eco2_n3		datapath_enable, was _04745_	1584.0 1640.5
gate	spare_01_nand2_1_2	sg13g2_nand2_1	A=u_sequencer.state[1] B=u_sequencer.state[0]	Y=eco2_n4	late_arm	646.6 1685.9
gate	spare_01_nor2_1_2	sg13g2_nor2_1	A=eco2_n4 B=u_sequencer.state[2]	Y=eco2_n5	late_arm	669.1 1689.7
gate	spare_01_mux2_1_1	sg13g2_mux2_1	A0=_04707_ A1=tie S=eco2_n5	X=eco2_n6	late_arm	673.0 1689.7
reconnect	u_sequencer.late_arm$_DFF_PP0_	sg13g2_sdfrbpq_1	D=eco2_n6		late_arm, was _04707_	664.3 1617.8
reconnect	rebuffer2424	sg13g2_buf_1	A=net2323		request_rst_n, other load of a buffer that joins the new tree, was net2427	995.5 1716.1
reconnect	rebuffer2426	sg13g2_buf_1	A=net2355		request_rst_n, other load of a buffer that joins the new tree, was net3065	778.6 1731.2
reconnect	rebuffer2431	sg13g2_buf_1	A=net2435		request_rst_n, other load of a buffer that joins the new tree, was net2434	749.8 1719.9
reconnect	rebuffer2442	sg13g2_buf_1	A=net2323		request_rst_n, other load of a buffer that joins the new tree, was net2427	993.1 1716.1
reconnect	rebuffer2518	sg13g2_buf_2	A=net2511		request_rst_n, other load of a buffer that joins the new tree, was net3646	1162.1 1712.3
reconnect	rebuffer2530	sg13g2_buf_1	A=net2543		request_rst_n, other load of a buffer that joins the new tree, was net2538	636.5 1719.9
reconnect	rebuffer2539	sg13g2_buf_1	A=net2562		request_rst_n, other load of a buffer that joins the new tree, was net2528	588.5 1746.4
reconnect	u_memory_banks.memory[0].read_data[0]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=net2543		request_rst_n, other load of a buffer that joins the new tree, was net2538	646.1 1735.0
reconnect	u_memory_banks.memory[0].read_data[11]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=net2355		request_rst_n, other load of a buffer that joins the new tree, was net3065	772.3 1735.0
reconnect	u_registers.core_state$_DFF_P_	sg13g2_sdfrbpq_2	D=net2536		request_rst_n, other load of a buffer that joins the new tree, was net2539	484.8 1810.6
gate	spare_00_mux2_1_1	sg13g2_mux2_1	A0=u_registers.core_state A1=net963 S=net850	X=eco2_n7	request_rst_n	469.0 1795.5
gate	spare_03_buf_1_1	sg13g2_buf_1	A=eco2_n7	X=eco2_n8	request_rst_n	1096.8 1663.2
reconnect	u_sequencer.apod_address[1]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n8		request_rst_n, was net2511	1168.8 1674.5
gate	spare_03_mux2_1_1	sg13g2_mux2_1	A0=eco2_n7 A1=tie S=tie	X=eco2_n9	request_rst_n	1083.4 1670.8
reconnect	u_sequencer.law_address[5]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n9		request_rst_n, was net2350	1138.1 1708.6
reconnect	u_sequencer.law_read$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=eco2_n9		request_rst_n, was net2504	1141.9 1719.9
reconnect	u_sequencer.law_address[4]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n9		request_rst_n, was net2512	1153.0 1701.0
reconnect	u_sequencer.law_address[0]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n9		request_rst_n, was net2515	1164.5 1716.1
reconnect	u_sequencer.law_address[2]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n9		request_rst_n, was net2512	1153.0 1685.9
reconnect	rebuffer2506	sg13g2_buf_1	A=eco2_n9		request_rst_n, was net3646	1172.6 1697.2
reconnect	u_sequencer.apod_address[0]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n9		request_rst_n, was net2511	1159.7 1682.1
reconnect	fanout3662	sg13g2_buf_2	A=eco2_n9		request_rst_n, was net2511	1172.2 1678.3
gate	spare_03_xor2_1_1	sg13g2_xor2_1	A=eco2_n7 B=tie	X=eco2_n10	request_rst_n	1082.4 1667.0
reconnect	u_registers.host_mask[23]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n10		request_rst_n, was net3645	935.0 1716.1
reconnect	u_registers.host_mask[27]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n10		request_rst_n, was net2421	996.5 1719.9
reconnect	u_registers.host_mask[30]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n10		request_rst_n, was net2421	997.4 1723.7
reconnect	u_registers.host_mask[28]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n10		request_rst_n, was net2421	1023.8 1719.9
reconnect	u_registers.host_mask[31]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n10		request_rst_n, was net2421	1022.4 1723.7
reconnect	rebuffer2430	sg13g2_buf_1	A=eco2_n10		request_rst_n, was net2323	996.5 1663.2
reconnect	u_sequencer.law_address[7]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n10		request_rst_n, was net2350	1128.0 1716.1
reconnect	u_sequencer.law_address[6]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n10		request_rst_n, was net2350	1128.0 1712.3
gate	spare_02_mux2_1_1	sg13g2_mux2_1	A0=eco2_n7 A1=tie S=tie	X=eco2_n11	request_rst_n	897.6 1670.8
reconnect	u_registers.host_bank[0]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n11		request_rst_n, was net2414	828.5 1712.3
reconnect	u_registers.host_mask[18]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n11		request_rst_n, was net2417	876.0 1719.9
reconnect	u_registers.host_mask[16]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n11		request_rst_n, was net2414	874.6 1723.7
reconnect	u_registers.host_mask[17]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n11		request_rst_n, was net2417	882.7 1716.1
reconnect	u_registers.host_mask[20]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n11		request_rst_n, was net2417	894.7 1719.9
reconnect	u_registers.host_mask[19]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n11		request_rst_n, was net2417	912.0 1719.9
reconnect	u_registers.host_mask[21]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n11		request_rst_n, was net3645	916.8 1716.1
reconnect	u_registers.host_mask[22]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n11		request_rst_n, was net3645	928.8 1719.9
gate	spare_01_buf_1_1	sg13g2_buf_1	A=eco2_n7	X=eco2_n12	request_rst_n	679.7 1689.7
reconnect	u_registers.host_mask[15]$_DFFE_PP0P_	sg13g2_sdfrbpq_2	RESET_B=eco2_n12		request_rst_n, was net2423	786.2 1723.7
reconnect	u_mbist.step[4]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n12		request_rst_n, was net2423	792.5 1716.1
reconnect	u_registers.host_write$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n12		request_rst_n, was net2423	803.5 1719.9
reconnect	fanout3068	sg13g2_buf_1	A=eco2_n12		request_rst_n, was net2355	795.4 1689.7
reconnect	u_mbist.step[3]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n12		request_rst_n, was net2355	798.2 1689.7
reconnect	u_registers.host_valid$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=eco2_n12		request_rst_n, was net2414	830.4 1719.9
reconnect	u_mbist.step[5]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n12		request_rst_n, was net2355	797.3 1685.9
reconnect	u_registers.host_bank[1]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n12		request_rst_n, was net2414	824.6 1708.6
gate	spare_01_xor2_1_1	sg13g2_xor2_1	A=eco2_n7 B=tie	X=eco2_n13	request_rst_n	683.0 1685.9
reconnect	u_sequencer.bank_select$_DFFE_PP1P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n13		request_rst_n, was net2529	727.2 1670.8
reconnect	u_mbist.busy$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n13		request_rst_n, was net2529	738.7 1674.5
reconnect	u_mbist.active$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n13		request_rst_n, was net2435	742.6 1678.3
reconnect	u_mbist.operation$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n13		request_rst_n, was net2435	753.1 1682.1
reconnect	u_mbist.element[0]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n13		request_rst_n, was net2435	735.4 1701.0
reconnect	rebuffer2437	sg13g2_buf_1	A=eco2_n13		request_rst_n, was net2435	752.2 1701.0
reconnect	u_registers.host_mask[12]$_DFFE_PP0P_	sg13g2_sdfrbpq_2	RESET_B=eco2_n13		request_rst_n, was net2428	740.6 1723.7
reconnect	u_mbist.step[1]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n13		request_rst_n, was net2355	788.2 1682.1
gate	spare_02_xor2_1_1	sg13g2_xor2_1	A=eco2_n7 B=tie	X=eco2_n14	request_rst_n	910.6 1667.0
reconnect	rebuffer2531	sg13g2_buf_1	A=eco2_n14		request_rst_n, was net2562	667.7 1697.2
reconnect	u_registers.host_address[1]$_DFFE_PP0P_	sg13g2_sdfrbpq_2	RESET_B=eco2_n14		request_rst_n, was net2562	674.4 1697.2
reconnect	u_registers.host_address[0]$_DFFE_PP0P_	sg13g2_sdfrbpq_2	RESET_B=eco2_n14		request_rst_n, was net2562	674.4 1701.0
reconnect	u_registers.host_address[2]$_DFFE_PP0P_	sg13g2_sdfrbpq_2	RESET_B=eco2_n14		request_rst_n, was net2562	678.2 1708.6
reconnect	u_registers.host_mask[6]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n14		request_rst_n, was net2537	693.6 1712.3
reconnect	u_registers.host_mask[5]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n14		request_rst_n, was net2537	686.4 1719.9
reconnect	u_registers.host_address[3]$_DFFE_PP0P_	sg13g2_sdfrbpq_2	RESET_B=eco2_n14		request_rst_n, was net2537	687.4 1723.7
reconnect	u_mbist.element[2]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n14		request_rst_n, was net2435	734.9 1697.2
gate	spare_01_inv_1_1	sg13g2_inv_1	A=eco2_n7	Y=eco2_n15	request_rst_n	660.0 1682.1
gate	spare_01_nand2_1_1	sg13g2_nand2_1	A=eco2_n15 B=eco2_n15	Y=eco2_n16	request_rst_n	636.5 1685.9
reconnect	rebuffer2542	sg13g2_buf_1	A=eco2_n16		request_rst_n, was net2540	601.9 1791.7
reconnect	u_registers.host_mask[2]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n16		request_rst_n, was net2534	610.6 1738.8
reconnect	u_registers.host_address[7]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n16		request_rst_n, was net2534	611.0 1727.5
reconnect	rebuffer2541	sg13g2_buf_1	A=eco2_n16		request_rst_n, was net2543	655.7 1723.7
reconnect	u_registers.host_data[6]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n16		request_rst_n, was net2543	657.6 1723.7
reconnect	u_registers.host_mask[4]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n16		request_rst_n, was net2543	660.0 1719.9
reconnect	u_registers.host_data[7]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n16		request_rst_n, was net2543	660.0 1708.6
reconnect	u_registers.host_data[8]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n16		request_rst_n, was net2537	679.2 1716.1
gate	spare_01_nor2_1_1	sg13g2_nor2_1	A=eco2_n15 B=eco2_n15	Y=eco2_n17	request_rst_n	649.0 1682.1
reconnect	fanout3070	sg13g2_buf_1	A=eco2_n17		request_rst_n, was net2528	574.1 1757.7
reconnect	u_registers.host_data[16]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n17		request_rst_n, was net2536	592.8 1757.7
reconnect	u_registers.host_data[22]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n17		request_rst_n, was net2536	590.4 1746.4
reconnect	rebuffer2543	sg13g2_buf_1	A=eco2_n17		request_rst_n, was net2536	601.9 1753.9
reconnect	u_registers.host_data[1]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n17		request_rst_n, was net2536	594.2 1742.6
reconnect	u_registers.host_address[6]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n17		request_rst_n, was net2536	590.9 1735.0
reconnect	u_registers.host_address[5]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n17		request_rst_n, was net2534	599.5 1731.2
reconnect	u_registers.host_data[0]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco2_n17		request_rst_n, was net2534	611.0 1742.6
