# written by scripts/eco3_table.py, do not edit
# from the layout netlist build/rxbf_top_eco3/patch/layout.v, its DEF build/rxbf_top_eco2/def/8_eco2.def and the new netlist build/rxbf_top_eco3/synth/rxbf_top.v
role	instance	cell	inputs	output	from	place_um
register	spare_00_sdfrbpq_1_1	sg13g2_sdfrbpq_1	D=bank_reset_sample RESET_B=eco3_n1	Q=bank_reset_held	bank_reset_held	487.7 1799.3
reconnect	spare_00_mux2_1_1	sg13g2_mux2_1	A0=bank_reset_held		request_rst_n, was u_registers.core_state	469.0 1795.5
register	spare_01_sdfrbpq_1_1	sg13g2_sdfrbpq_1	D=_04472_ RESET_B=eco3_n2	Q=bank_reset_sample	bank_reset_sample	692.6 1685.9
gate	spare_00_buf_1_1	sg13g2_buf_1	A=bank_reset_held	X=eco3_n3	request_rst_n, link to the east root	475.2 1791.7
gate	spare_04_mux2_1_1	sg13g2_mux2_1	A0=eco3_n3 A1=net3298 S=net851	X=eco3_n4	request_rst_n, east	1489.9 1633.0
gate	spare_00_inv_1_1	sg13g2_inv_1	A=net851	Y=eco3_n5	request_rst_n, BIST data	459.4 1799.3
gate	spare_00_nor2_1_2	sg13g2_nor2_1	A=bank_reset_held B=net851	Y=eco3_n7	request_rst_n, BIST data	455.0 1799.3
gate	spare_00_nor2_1_1	sg13g2_nor2_1	A=eco3_n7 B=eco3_n6	Y=eco3_n8	request_rst_n, BIST data	446.4 1803.1
gate	spare_00_nand2_1_2	sg13g2_nand2_1	A=bank_reset_held B=eco3_n5	Y=eco3_n10	request_rst_n, BIST data	456.0 1803.1
gate	spare_00_nand2_1_1	sg13g2_nand2_1	A=eco3_n10 B=eco3_n9	Y=eco3_n11	request_rst_n, BIST data	433.9 1803.1
gate	spare_03_nor2_1_1	sg13g2_nor2_1	A=net963 B=eco3_n5	Y=eco3_n6	request_rst_n, BIST data, shift mode	1081.4 1670.8
gate	spare_04_nand2_1_1	sg13g2_nand2_1	A=net963 B=net851	Y=eco3_n9	request_rst_n, BIST data, shift mode	1466.4 1629.2
reconnect	u_mbist.element[2]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco3_n8		request_rst_n, BIST data, was eco2_n14	734.9 1697.2
reconnect	u_mbist.element[0]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco3_n8		request_rst_n, BIST data, was eco2_n13	735.4 1701.0
reconnect	u_mbist.element[1]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco3_n8		request_rst_n, BIST data, was net2434	744.0 1704.8
reconnect	u_mbist.operation$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco3_n11		request_rst_n, BIST data, was eco2_n13	753.1 1682.1
reconnect	u_mbist.checkerboard$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco3_n11		request_rst_n, BIST data, was net3065	763.7 1685.9
reconnect	u_mbist.step[0]$_DFFE_PP0P_	sg13g2_sdfrbpq_1	RESET_B=eco3_n11		request_rst_n, BIST data, was net3065	780.5 1685.9
reconnect	spare_01_buf_1_1	sg13g2_buf_1	A=eco3_n8		request_rst_n, off the root onto the BIST data bypass, was eco2_n7	679.7 1689.7
reconnect	spare_01_inv_1_1	sg13g2_inv_1	A=eco3_n8		request_rst_n, off the root onto the BIST data bypass, was eco2_n7	660.0 1682.1
reconnect	spare_01_xor2_1_1	sg13g2_xor2_1	A=eco3_n8		request_rst_n, off the root onto the BIST data bypass, was eco2_n7	683.0 1685.9
reconnect	load_slew2964	sg13g2_buf_2	A=net2320		request_rst_n, other load of a buffer that joins the new tree, was net3026	1500.0 1629.2
reconnect	rebuffer2364	sg13g2_buf_1	A=net2320		request_rst_n, other load of a buffer that joins the new tree, was net3026	1334.4 1625.4
reconnect	rebuffer2497	sg13g2_buf_1	A=net2361		request_rst_n, other load of a buffer that joins the new tree, was net2507	1320.0 1629.2
reconnect	root[0].enable$_DFF_PP1_	sg13g2_sdfrbpq_1	RESET_B=net3293		request_rst_n, other load of a buffer that joins the new tree, was net2333	884.2 1595.2
reconnect	root[1].enable$_DFF_PP1_	sg13g2_sdfrbpq_1	RESET_B=net2323		request_rst_n, other load of a buffer that joins the new tree, was net2522	1145.3 1595.2
reconnect	u_cascade.input_beam[1]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=net2466		request_rst_n, other load of a buffer that joins the new tree, was net3657	1657.9 1712.3
reconnect	u_cascade.middle_sum[23]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=net2470		request_rst_n, other load of a buffer that joins the new tree, was net2430	1684.8 1663.2
reconnect	u_registers.core_state$_DFF_P_	sg13g2_sdfrbpq_2	D=net3294		request_rst_n, other load of a buffer that joins the new tree, was net2536	484.8 1810.6
reconnect	u_registers.errors[0]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=net3294		request_rst_n, other load of a buffer that joins the new tree, was net2532	649.9 1621.6
reconnect	u_registers.errors[1]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=net3294		request_rst_n, other load of a buffer that joins the new tree, was net2527	639.4 1659.4
reconnect	u_registers.errors[2]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=net3294		request_rst_n, other load of a buffer that joins the new tree, was net2563	649.9 1629.2
reconnect	u_registers.errors[3]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=net3294		request_rst_n, other load of a buffer that joins the new tree, was net2527	642.7 1670.8
reconnect	u_registers.errors[4]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=net3294		request_rst_n, other load of a buffer that joins the new tree, was net2531	679.7 1625.4
reconnect	u_registers.errors[5]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=net3294		request_rst_n, other load of a buffer that joins the new tree, was net2542	666.7 1629.2
reconnect	u_registers.errors[6]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=net3294		request_rst_n, other load of a buffer that joins the new tree, was net2531	678.7 1621.6
reconnect	fanout2997	sg13g2_buf_2	A=eco3_n4		request_rst_n, east, deepest subtree, was net2320	1201.9 1648.1
gate	spare_00_xor2_1_1	sg13g2_xor2_1	A=eco2_n7 B=tie	X=eco3_n12	request_rst_n, west	461.3 1799.3
reconnect	rebuffer2565	sg13g2_buf_1	A=eco3_n12		request_rst_n, west, was net3294	670.1 1663.2
reconnect	rebuffer2532	sg13g2_buf_1	A=eco3_n12		request_rst_n, west, was net2969	742.1 1663.2
reconnect	rebuffer2358	sg13g2_buf_1	A=eco3_n12		request_rst_n, west, was net3293	816.0 1659.4
reconnect	rebuffer2357	sg13g2_buf_1	A=eco3_n12		request_rst_n, west, was net3293	817.4 1651.9
reconnect	rebuffer2407	sg13g2_buf_1	A=eco3_n12		request_rst_n, west, was net3293	923.0 1648.1
reconnect	u_sequencer.ld_data[25]$_DFFE_PP0P_	sg13g2_sdfrbpq_2	RESET_B=eco3_n12		request_rst_n, west, was net2323	989.3 1659.4
reconnect	rebuffer2419	sg13g2_buf_1	A=eco3_n12		request_rst_n, west, was net2323	994.6 1663.2
reconnect	rebuffer2442	sg13g2_buf_1	A=eco3_n12		request_rst_n, west, was net2323	993.1 1716.1
gate	spare_04_buf_1_1	sg13g2_buf_1	A=eco3_n4	X=eco3_n13	request_rst_n, east	1502.4 1633.0
reconnect	rebuffer2424	sg13g2_buf_1	A=eco3_n13		request_rst_n, east, was net2323	995.5 1716.1
reconnect	rebuffer2434	sg13g2_buf_1	A=eco3_n13		request_rst_n, east, was net2992	1016.2 1614.1
reconnect	rebuffer2360	sg13g2_buf_1	A=eco3_n13		request_rst_n, east, was net2992	1018.1 1614.1
reconnect	rebuffer2429	sg13g2_buf_1	A=eco3_n13		request_rst_n, east, was net2323	1088.2 1663.2
reconnect	rebuffer2504	sg13g2_buf_1	A=eco3_n13		request_rst_n, east, was net2323	1140.0 1651.9
reconnect	fanout3031	sg13g2_buf_1	A=eco3_n13		request_rst_n, east, was net2497	1273.9 1591.4
reconnect	rebuffer2510	sg13g2_buf_1	A=eco3_n13		request_rst_n, east, was net2361	1319.5 1625.4
reconnect	rebuffer2499	sg13g2_buf_1	A=eco3_n13		request_rst_n, east, was net2509	1384.8 1667.0
gate	spare_04_xor2_1_1	sg13g2_xor2_1	A=eco3_n4 B=tie	X=eco3_n14	request_rst_n, east	1518.7 1633.0
reconnect	u_sequencer.schedule_valid$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=eco3_n14		request_rst_n, east, was net2339	1426.6 1625.4
reconnect	u_sequencer.cascade_flush$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=eco3_n14		request_rst_n, east, was net2338	1504.8 1625.4
reconnect	rebuffer2354	sg13g2_buf_1	A=eco3_n14		request_rst_n, east, was net2326	1527.4 1678.3
reconnect	fanout3672	sg13g2_buf_2	A=eco3_n14		request_rst_n, east, was net2468	1568.2 1693.4
reconnect	u_memory_banks.memory[2].read_data[5]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=eco3_n14		request_rst_n, east, was net2466	1598.9 1738.8
reconnect	u_memory_banks.memory[2].read_data[6]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=eco3_n14		request_rst_n, east, was net2466	1603.2 1735.0
reconnect	rebuffer2475	sg13g2_buf_2	A=eco3_n14		request_rst_n, east, was net2466	1609.9 1731.2
reconnect	rebuffer2433	sg13g2_buf_1	A=eco3_n14		request_rst_n, east, was net2470	1694.4 1667.0
gate	spare_05_xor2_1_1	sg13g2_xor2_1	A=eco3_n4 B=tie	X=eco3_n15	request_rst_n, east	1896.0 1648.1
reconnect	fanout2974	sg13g2_buf_1	A=eco3_n15		request_rst_n, east, was net2451	1755.8 1689.7
reconnect	rebuffer2374	sg13g2_buf_1	A=eco3_n15		request_rst_n, east, was net2347	1817.8 1723.7
reconnect	fanout3049	sg13g2_buf_1	A=eco3_n15		request_rst_n, east, was net2368	1855.2 1712.3
reconnect	fanout3664	sg13g2_buf_1	A=eco3_n15		request_rst_n, east, was net2348	1901.8 1719.9
reconnect	u_memory_banks.memory[2].read_data[29]$_DFF_PP0_	sg13g2_sdfrbpq_2	RESET_B=eco3_n15		request_rst_n, east, was net2348	1912.3 1731.2
reconnect	u_memory_banks.memory[3].read_data[0]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=eco3_n15		request_rst_n, east, was net2453	1965.1 1738.8
reconnect	u_memory_banks.memory[3].read_data[1]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=eco3_n15		request_rst_n, east, was net2453	1975.2 1731.2
reconnect	u_memory_banks.memory[3].read_data[2]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=eco3_n15		request_rst_n, east, was net2400	1996.8 1731.2
gate	spare_06_buf_1_1	sg13g2_buf_1	A=eco3_n4	X=eco3_n16	request_rst_n, east	2087.5 1659.4
reconnect	u_memory_banks.memory[3].read_data[4]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=eco3_n16		request_rst_n, east, was net2400	2012.6 1738.8
reconnect	u_memory_banks.memory[3].read_data[3]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=eco3_n16		request_rst_n, east, was net2400	2013.6 1731.2
reconnect	u_memory_banks.memory[3].read_data[5]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=eco3_n16		request_rst_n, east, was net2400	2022.2 1735.0
reconnect	fanout3667	sg13g2_buf_2	A=eco3_n16		request_rst_n, east, was net2370	2041.0 1735.0
reconnect	u_memory_banks.memory[3].read_data[10]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=eco3_n16		request_rst_n, east, was net2369	2089.4 1735.0
reconnect	u_memory_banks.memory[3].read_data[11]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=eco3_n16		request_rst_n, east, was net2369	2094.2 1731.2
reconnect	u_memory_banks.memory[3].read_data[12]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=eco3_n16		request_rst_n, east, was net2369	2106.2 1738.8
reconnect	u_memory_banks.memory[3].read_data[13]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=eco3_n16		request_rst_n, east, was net2369	2111.0 1731.2
gate	spare_06_xor2_1_1	sg13g2_xor2_1	A=eco3_n4 B=tie	X=eco3_n17	request_rst_n, east	2112.5 1659.4
reconnect	u_memory_banks.memory[3].read_data[14]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=eco3_n17		request_rst_n, east, was net2369	2122.1 1735.0
reconnect	u_memory_banks.memory[3].read_data[15]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=eco3_n17		request_rst_n, east, was net2387	2132.2 1731.2
reconnect	u_memory_banks.memory[3].read_enable$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=eco3_n17		request_rst_n, east, was net2375	2179.2 1731.2
reconnect	u_memory_banks.memory[3].read_data[16]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=eco3_n17		request_rst_n, east, was net2375	2191.7 1735.0
reconnect	u_memory_banks.memory[3].read_data[17]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=eco3_n17		request_rst_n, east, was net2389	2204.2 1731.2
reconnect	u_memory_banks.memory[3].read_data[18]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=eco3_n17		request_rst_n, east, was net2375	2209.0 1735.0
reconnect	u_memory_banks.memory[3].read_data[19]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=eco3_n17		request_rst_n, east, was net2479	2223.8 1731.2
reconnect	u_memory_banks.memory[3].read_data[20]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=eco3_n17		request_rst_n, east, was net2479	2234.9 1735.0
gate	spare_07_mux2_1_1	sg13g2_mux2_1	A0=eco3_n4 A1=tie S=tie	X=eco3_n18	request_rst_n, east	2297.8 1659.4
reconnect	u_memory_banks.memory[3].read_data[21]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=eco3_n18		request_rst_n, east, was net2495	2254.6 1738.8
reconnect	u_memory_banks.memory[3].read_data[28]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=eco3_n18		request_rst_n, east, was net2550	2326.1 1735.0
reconnect	fanout3081	sg13g2_buf_1	A=eco3_n18		request_rst_n, east, was net2550	2335.2 1731.2
reconnect	u_memory_banks.memory[3].read_data[29]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=eco3_n18		request_rst_n, east, was net2550	2343.4 1738.8
reconnect	u_memory_banks.memory[3].read_data[30]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=eco3_n18		request_rst_n, east, was net2550	2360.2 1738.8
reconnect	u_memory_banks.memory[3].read_data[31]$_DFF_PP0_	sg13g2_sdfrbpq_1	RESET_B=eco3_n18		request_rst_n, east, was net2550	2359.7 1735.0
gate	spare_00_inv_1_2	sg13g2_inv_1	A=tie	Y=eco3_n1	bank_reset_held	451.7 1799.3
gate	spare_03_nor2_1_2	sg13g2_nor2_1	A=tie B=tie	Y=eco3_n2	bank_reset_sample	1081.9 1663.2
