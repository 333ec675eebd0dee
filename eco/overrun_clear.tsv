instance	pin	net	signal
spare_g01_nor2	A	_00465_	input_valid_q, inverted (flop QN)
spare_g01_nor2	B	_00464_	input_type_q, inverted (flop QN)
spare_g01_nor2	Y	eco_config_beat	configuration beat in the input register
spare_g01_inv	A	_00206_	input_data_q[67], inverted (flop QN)
spare_g01_inv	Y	eco_clear_bit	input_data_q[67]
spare_g01_nand2	A	eco_config_beat	configuration beat in the input register
spare_g01_nand2	B	eco_clear_bit	input_data_q[67]
spare_g01_nand2	Y	eco_clear_n_1	clear, inverted
spare_g03_buf	A	eco_clear_n_1	clear, inverted
spare_g03_buf	Y	eco_clear_n_2	clear, inverted
spare_g05_buf	A	eco_clear_n_2	clear, inverted
spare_g05_buf	Y	eco_clear_n_3	clear, inverted
spare_g07_buf	A	eco_clear_n_3	clear, inverted
spare_g07_buf	Y	eco_clear_n_4	clear, inverted
spare_g08_oa21	A1	eco_clear_n_4	clear, inverted
spare_g08_oa21	B	net455	overrun_q
spare_g08_oa21	Y	eco_flag_hold	overrun_q held unless cleared
_06941_	E	eco_flag_hold	flag's hold term, from overrun_q before
