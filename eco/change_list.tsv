# Release 1.3 metal change of the top: one connection a line, instance, pin and the net that the pin joins
# ("-" leaves the pin unconnected). Every cell is release 1.2's: the gates are spares of group 25, beside the
# APB registers at the west end of the south band, and the flop is a spare of group 59, the next group east,
# whose pixel leaf keeps three other sinks and lies on M1 to M4. The other cells are three port buffers, a
# tie cell and two scan neighbours.

# ID[8], the metal revision: the read of ID, buffered onto the port in place of its tie cell
spare_25_buf	A	net8458
spare_25_buf	Y	apb_prdata[8]
_055506_	L	-

# error term: a write of STATUS with bit 2 set (STATUS address and pwdata[2]) completes without PSLVERR
spare_25_nand2	A	_023482_
spare_25_nand2	B	net11587
spare_25_nand2	Y	eco_status_bit2_n
spare_25_or2	A	_023466_
spare_25_or2	B	eco_status_bit2_n
spare_25_or2	Y	eco_status_clear_n
spare_25_and2	A	net13404
spare_25_and2	B	eco_status_clear_n
spare_25_and2	Y	eco_pslverr
output13404	A	eco_pslverr

# refused flag, stored as its complement: set by PSLVERR, cleared by the STATUS write, held otherwise,
# and set to 1 (flag clear) while PREADY is low for the APB reset
spare_25_inv0	A	eco_status_clear_n
spare_25_inv0	Y	eco_status_clear
spare_25_nor2	A	net13404
spare_25_nor2	B	eco_refused
spare_25_nor2	Y	eco_refused_kept_n
spare_25_aoi21	A1	net13404
spare_25_aoi21	A2	eco_status_clear
spare_25_aoi21	B	eco_refused_kept_n
spare_25_aoi21	Y	eco_refused_next
spare_25_oai21	A1	eco_refused_next
spare_25_oai21	A2	eco_refused_next
spare_25_oai21	B	net13403
spare_25_oai21	Y	eco_refused_n_next
spare_59_flop1	D	eco_refused_n_next
spare_59_flop1	QN	eco_refused
spare_59_flop1	CLK	clknet_leaf_3_apb_clk

# STATUS[2]: the read of STATUS and the flag joined to the old read value of bit 2
spare_25_mux	A1	net8514
spare_25_mux	A2	net8514
spare_25_mux	B1	_023499_
spare_25_mux	B2	eco_refused
spare_25_mux	Y	eco_prdata_2
output13398	A	eco_prdata_2

# scan: the flag's flop leaves its pixel chain, whose two neighbours are joined, for the APB chain, after the
# first stage of the acknowledge synchronizer
spare_59_flop0	SI	_020004_
spare_59_flop1	SI	_020007_
u_control.u_config_apb.u_not_loaded_sync.sync$_DFF_P_	SI	eco_refused
