# ------------------------------------------------------------------
# change.tcl
# INVERT_ERROR in metal on the spare group delay_middle
# ------------------------------------------------------------------

# The CONTROL register, its write decode, its read multiplexer and the
# driver of phase_sign all lie within 25 um of group delay_middle, so one
# group carries the whole change. Net names are those of the release 1.2
# netlist: _049660_ is the CONTROL write, _009412_ the CONTROL address
# decode, _051213_ write data bit 2, net13554 a branch of the active-high
# core reset, _009369_ the inverted register part of read data bit 2 ahead
# of the bridge's rdata_core load, and _050458_ the inverted phase_sign at
# the root of its buffer tree.

# ------------------------------------------------------------------
# Register
# ------------------------------------------------------------------

# The flop holds the complement, so QN is the bit. The AOI22 gives the
# complement of the next value, and the OR2 with the reset forces D to 1,
# which clears the bit.
eco_new_net invert_error_next
eco_new_net invert_error_hold_n
eco_new_net control_write_n

eco_connect spare_delay_middle_inv_0 A _049660_
eco_connect spare_delay_middle_inv_0 Y control_write_n

eco_connect spare_delay_middle_aoi22_0 A1 _049660_
eco_connect spare_delay_middle_aoi22_0 A2 _051213_
eco_connect spare_delay_middle_aoi22_0 B1 control_write_n
eco_connect spare_delay_middle_aoi22_0 B2 [eco_net_of spare_delay_middle_flop_core_0 QN]
eco_connect spare_delay_middle_aoi22_0 Y invert_error_hold_n

eco_connect spare_delay_middle_or2_0 A invert_error_hold_n
eco_connect spare_delay_middle_or2_0 B net13554
eco_connect spare_delay_middle_or2_0 Y invert_error_next

eco_connect spare_delay_middle_flop_core_0 D invert_error_next

# ------------------------------------------------------------------
# Read data bit 2
# ------------------------------------------------------------------

# Bit 2 of CONTROL joins the read data in its inverted form, ahead of the
# bridge's multiplexer, which still clears it on writes and holds it
# between accesses.
eco_new_net invert_error_read_n
eco_new_net read_data_2_n

eco_connect spare_delay_middle_nand2_0 A _009412_
eco_connect spare_delay_middle_nand2_0 B [eco_net_of spare_delay_middle_flop_core_0 QN]
eco_connect spare_delay_middle_nand2_0 Y invert_error_read_n

eco_connect spare_delay_middle_and2_0 A _009369_
eco_connect spare_delay_middle_and2_0 B invert_error_read_n
eco_connect spare_delay_middle_and2_0 Y read_data_2_n
eco_move_load _058936_ A read_data_2_n

# ------------------------------------------------------------------
# Polarity
# ------------------------------------------------------------------

# The XOR sits between the phase_sign driver and its buffer tree, so every
# tap's flipped register and captured_sign see the same inverted sign.
eco_new_net phase_sign_n_raw
eco_move_driver _052426_ Y phase_sign_n_raw
eco_connect spare_delay_middle_xor2_0 A phase_sign_n_raw
eco_connect spare_delay_middle_xor2_0 B [eco_net_of spare_delay_middle_flop_core_0 QN]
eco_connect spare_delay_middle_xor2_0 Y _050458_
