# ==============================================================================
#  eco2_spares.txt : release 2.1 logic on the spare cells
# ==============================================================================

# Existing nets, found by their function in the release's final netlist
find write_low    u_regs.u_axi.write_addr[2] !u_regs.u_axi.write_addr[3] u_regs.u_axi.write_addr[4] !u_regs.u_axi.write_addr[5]
find write_mid    !u_regs.u_axi.write_addr[6] u_regs.u_axi.write_addr[7] !u_regs.u_axi.write_addr[8] !u_regs.u_axi.write_addr[9]
find write_high   !u_regs.u_axi.write_addr[10] !u_regs.u_axi.write_addr[11]
find write_lane0  u_regs.u_axi.aw_held u_regs.u_axi.w_held !u_regs.u_axi.axi_bvalid u_regs.u_axi.write_strb[0]
find read_id      !u_regs.u_axi.read_addr[2] !u_regs.u_axi.read_addr[3] !u_regs.u_axi.read_addr[4] !u_regs.u_axi.read_addr[5] !u_regs.u_axi.read_addr[6] !u_regs.u_axi.read_addr[7] !u_regs.u_axi.read_addr[8] !u_regs.u_axi.read_addr[9] !u_regs.u_axi.read_addr[10] !u_regs.u_axi.read_addr[11]

# Decoded clearing write, registered in its first mclk cycle. The spare flop
# holds errors_clear and gives its complement. Its clock comes from the
# nearest mclk leaf net that is routed below M6, since the leaf net is routed
# again and M6 and M7 stay as they are.
gate decode_low_n     nand2 write_low write_mid
gate decode_high_n    nand2 write_high write_lane0
gate decode           nor2  decode_low_n decode_high_n
gate request_n        nand2 decode errors_clear_n
gate request          inv   request_n
gate errors_clear_n   dffn  request =clknet_leaf_32__016043_
gate errors_clear     inv   errors_clear_n

# The counts see their synchronous reset while errors_clear is high
gate_loads u_mclk_rst.second_stage force 1 when errors_clear errors_clear_n limit 6 cone u_regs.u_counters.single_count[*] u_regs.u_counters.double_count[*]
tree errors_clear 4

# ID bit 0: read_data[0] is the complement of an AND5, whose input B has
# slack to spare at SS, so the ID read joins there and keeps off the late
# inputs
pin  term_b      _099647_/B
gate read_id_n   inv  read_id
gate term_b_id   and2 term_b read_id_n
connect _099647_/B term_b_id
