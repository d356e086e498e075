# Spare mapping of the erase alarm on the release 1.3 top
kind	instance	pin	net	function
spare	spare_c02_nand0	A	_11638_	erased bin event from the counters' step, inverted
spare	spare_c02_nand0	B	spare_c02_tiehi_net	erased bin event from the counters' step, inverted
spare	spare_c02_nand0	Y	eco_erased_event_n	erased bin event from the counters' step, inverted
spare	spare_c03_buf0	A	_06035_	low register page, buffered
spare	spare_c03_buf0	Y	eco_page_select	low register page, buffered
spare	spare_c03_buf1	A	_11450_	register write, buffered
spare	spare_c03_buf1	Y	eco_write	register write, buffered
spare	spare_c02_buf1	A	net2789	STATUS address outside the low page, buffered
spare	spare_c02_buf1	Y	eco_status_page_n	STATUS address outside the low page, buffered
spare	spare_c04_nand0	A	eco_page_select	register write to the low page, inverted
spare	spare_c04_nand0	B	eco_write	register write to the low page, inverted
spare	spare_c04_nand0	Y	eco_page_write_n	register write to the low page, inverted
spare	spare_c04_nor1	A	eco_status_page_n	STATUS write
spare	spare_c04_nor1	B	eco_page_write_n	STATUS write
spare	spare_c04_nor1	Y	eco_status_write	STATUS write
spare	spare_c04_flop1	D	eco_status3_next	STATUS bit 3
spare	spare_c04_flop1	QN	spare_c04_flop1_QN_scan	STATUS bit 3
spare	spare_c04_ao0	A1	eco_status_write	STATUS bit 3 kept unless cleared
spare	spare_c04_ao0	A2	net2454	STATUS bit 3 kept unless cleared
spare	spare_c04_ao0	B1	spare_c04_flop1_QN_scan	STATUS bit 3 kept unless cleared
spare	spare_c04_ao0	B2	spare_c04_tiehi_net	STATUS bit 3 kept unless cleared
spare	spare_c04_ao0	Y	eco_status3_keep_n	STATUS bit 3 kept unless cleared
spare	spare_c04_oai0	A1	eco_erased_event_n	STATUS bit 3 set by an erased bin
spare	spare_c04_oai0	A2	spare_c04_tielo_net	STATUS bit 3 set by an erased bin
spare	spare_c04_oai0	B1	net2285	STATUS bit 3 set by an erased bin
spare	spare_c04_oai0	B2	eco_status3_keep_n	STATUS bit 3 set by an erased bin
spare	spare_c04_oai0	Y	eco_status3_next	STATUS bit 3 set by an erased bin
spare	spare_c02_nand1	A	_06247_	IRQ_ENABLE bit 3 hold select
spare	spare_c02_nand1	B	spare_c02_tiehi_net	IRQ_ENABLE bit 3 hold select
spare	spare_c02_nand1	Y	eco_irq_enable_hold	IRQ_ENABLE bit 3 hold select
spare	spare_c02_xor0	A	spare_c03_flop1_QN_scan	IRQ_ENABLE bit 3 true output
spare	spare_c02_xor0	B	spare_c02_tiehi_net	IRQ_ENABLE bit 3 true output
spare	spare_c02_xor0	Y	eco_irq_enable3	IRQ_ENABLE bit 3 true output
spare	spare_c02_ao0	A1	_06247_	IRQ_ENABLE bit 3 loaded or held
spare	spare_c02_ao0	A2	net2456	IRQ_ENABLE bit 3 loaded or held
spare	spare_c02_ao0	B1	eco_irq_enable_hold	IRQ_ENABLE bit 3 loaded or held
spare	spare_c02_ao0	B2	eco_irq_enable3	IRQ_ENABLE bit 3 loaded or held
spare	spare_c02_ao0	Y	eco_irq_enable3_next	IRQ_ENABLE bit 3 loaded or held
spare	spare_c03_flop1	D	eco_irq_enable3_next	IRQ_ENABLE bit 3
spare	spare_c03_flop1	QN	spare_c03_flop1_QN_scan	IRQ_ENABLE bit 3
spare	spare_c04_nor0	A	spare_c04_flop1_QN_scan	interrupt term of bit 3
spare	spare_c04_nor0	B	spare_c03_flop1_QN_scan	interrupt term of bit 3
spare	spare_c04_nor0	Y	eco_irq_term	interrupt term of bit 3
spare	spare_c02_nor1	A	_13586_	interrupt OR of bits 0 to 3
spare	spare_c02_nor1	B	eco_irq_term	interrupt OR of bits 0 to 3
spare	spare_c02_nor1	Y	eco_irq_any_n	interrupt OR of bits 0 to 3
spare	spare_c02_inv0	A	eco_irq_any_n	interrupt OR of bits 0 to 3
spare	spare_c02_inv0	Y	eco_irq_any	interrupt OR of bits 0 to 3
cell	_21805_	A	eco_irq_any	interrupt OR of bits 0 to 3
spare	spare_c02_oai0	A1	net2789	read select bit 3 of STATUS and IRQ_ENABLE
spare	spare_c02_oai0	A2	spare_c04_flop1_QN_scan	read select bit 3 of STATUS and IRQ_ENABLE
spare	spare_c02_oai0	B1	_06192_	read select bit 3 of STATUS and IRQ_ENABLE
spare	spare_c02_oai0	B2	spare_c03_flop1_QN_scan	read select bit 3 of STATUS and IRQ_ENABLE
spare	spare_c02_oai0	Y	eco_read3_set	read select bit 3 of STATUS and IRQ_ENABLE
spare	spare_c03_ao0	A1	_06035_	read select bit 3 of STATUS and IRQ_ENABLE in the low page
spare	spare_c03_ao0	A2	eco_read3_set	read select bit 3 of STATUS and IRQ_ENABLE in the low page
spare	spare_c03_ao0	B1	spare_c03_tielo_net	read select bit 3 of STATUS and IRQ_ENABLE in the low page
spare	spare_c03_ao0	B2	spare_c03_tielo_net	read select bit 3 of STATUS and IRQ_ENABLE in the low page
spare	spare_c03_ao0	Y	eco_read3_new	read select bit 3 of STATUS and IRQ_ENABLE in the low page
spare	spare_c03_nand0	A	net3027	read select bit 3 of the other registers
spare	spare_c03_nand0	B	spare_c03_tiehi_net	read select bit 3 of the other registers
spare	spare_c03_nand0	Y	eco_read3_old	read select bit 3 of the other registers
spare	spare_c03_nor0	A	eco_read3_old	read select bit 3
spare	spare_c03_nor0	B	eco_read3_new	read select bit 3
spare	spare_c03_nor0	Y	eco_read3_n	read select bit 3
cell	_18497_	B2	eco_read3_n	read select bit 3
spare	spare_c03_inv1	A	_06035_	ID read select from the low page decode
spare	spare_c03_inv1	Y	eco_low_page_n	ID read select from the low page decode
spare	spare_c03_nor1	A	eco_low_page_n	ID read select from the low page decode
spare	spare_c03_nor1	B	_06136_	ID read select from the low page decode
spare	spare_c03_nor1	Y	eco_id_select	ID read select from the low page decode
spare	spare_c02_nor0	A	_10174_	read select bit 1 with ID bit 1
spare	spare_c02_nor0	B	eco_id_select	read select bit 1 with ID bit 1
spare	spare_c02_nor0	Y	eco_read1_terms_n	read select bit 1 with ID bit 1
spare	spare_c02_inv1	A	eco_read1_terms_n	read select bit 1 with ID bit 1
spare	spare_c02_inv1	Y	eco_read1_terms	read select bit 1 with ID bit 1
cell	_18393_	B	eco_read1_terms	read select bit 1 with ID bit 1
spare	spare_c03_nand1	A	_10124_	read stage bit 0 of release 1.3
spare	spare_c03_nand1	B	spare_c03_tiehi_net	read stage bit 0 of release 1.3
spare	spare_c03_nand1	Y	eco_read0_old_n	read stage bit 0 of release 1.3
spare	spare_c03_aoi0	A1	eco_read0_old_n	read stage bit 0 without ID bit 0
spare	spare_c03_aoi0	A2	spare_c03_tiehi_net	read stage bit 0 without ID bit 0
spare	spare_c03_aoi0	B1	net3424	read stage bit 0 without ID bit 0
spare	spare_c03_aoi0	B2	eco_id_select	read stage bit 0 without ID bit 0
spare	spare_c03_aoi0	Y	eco_read0_next	read stage bit 0 without ID bit 0
cell	u_cfg_regs.read_stage[0]$_DFFE_PP_	D	eco_read0_next	read stage bit 0 without ID bit 0
