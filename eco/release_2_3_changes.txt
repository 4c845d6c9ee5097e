# Release 2.3 change list: STATUS[3] ignored-write flag and ID version 0x03
#
# Each spare is taken nearest the named instance. Nets are named by a pin on them. The flag
# register keeps its true value, so its QN output is the flag's complement.

# Flag register on done's ungated ring clock leaf, stitched into the ring chain ahead of done
flop ignored beside u_ring.done$_SDFFE_PP0P_

# Decode a write to STATUS
spare status_address NOR2x1 near u_ring.done$_SDFFE_PP0P_
connect status_address/A u_ring._1022_/Y
connect status_address/B u_ring._1051_/Y
spare status_write_n NAND2x1 near u_ring.done$_SDFFE_PP0P_
connect status_write_n/A remap5411/Y
connect status_write_n/B status_address/Y
spare status_write INVx1 near u_ring.done$_SDFFE_PP0P_
connect status_write/A status_write_n/Y

# Clear on a STATUS write with bit 3 at 1
spare clear_n NAND2x1 near u_ring.done$_SDFFE_PP0P_
connect clear_n/A status_write/Y
connect clear_n/B input187/Y

# Hold the flag outside ring reset
spare held NOR2x1 near u_ring.done$_SDFFE_PP0P_
connect held/A ignored/QN
connect held/B u_ring._1077_/Y

# Refuse a write that CONTROL, NODE_ADDR and COMMAND do not take
# The three clock enables are each register's write or accept, or the ring reset.
spare not_control NOR2x1 near u_ring.done$_SDFFE_PP0P_
connect not_control/A u_ring._1074_/Y
connect not_control/B u_ring._1069_/Y
spare not_taken NOR2x1 near u_ring.done$_SDFFE_PP0P_
connect not_taken/A u_ring._1070_/Y
connect not_taken/B u_ring._1078_/Y
spare refused_n NAND2x1 near u_ring.done$_SDFFE_PP0P_
connect refused_n/A not_control/Y
connect refused_n/B not_taken/Y
spare refused INVx1 near u_ring.done$_SDFFE_PP0P_
connect refused/A refused_n/Y

# Next flag: set by a refused write other than to STATUS, else held unless cleared
spare next AO22x1 near u_ring.done$_SDFFE_PP0P_
connect next/A1 held/Y
connect next/A2 clear_n/Y
connect next/B1 refused/Y
connect next/B2 status_write_n/Y
connect ignored/D next/Y

# Answer STATUS[3] on a read of STATUS
# Each answer bit ORs its new term into the old D input, which is 0 whenever the term is 1.
spare status_read_n NAND2x1 near u_ring.u_station.ring_out_data[3]$_DFF_P_
connect status_read_n/A remap5365/Y
connect status_read_n/B status_address/Y
spare old_bit3_n INVx1 near u_ring.u_station.ring_out_data[3]$_DFF_P_
connect old_bit3_n/A u_ring.u_station.ring_out_data[3]$_DFF_P_/D
spare answer_bit3 OAI21x1 near u_ring.u_station.ring_out_data[3]$_DFF_P_
connect answer_bit3/A1 status_read_n/Y
connect answer_bit3/A2 ignored/QN
connect answer_bit3/B old_bit3_n/Y
move u_ring.u_station.ring_out_data[3]$_DFF_P_/D answer_bit3/Y

# Answer ID bit 8 (version 0x03) on a read of ID
spare old_bit8_n INVx1 near u_ring.u_station.ring_out_data[8]$_DFF_P_
connect old_bit8_n/A u_ring.u_station.ring_out_data[8]$_DFF_P_/D
spare answer_bit8 OAI21x1 near u_ring.u_station.ring_out_data[8]$_DFF_P_
connect answer_bit8/A1 u_ring.u_station._158_/Y
connect answer_bit8/A2 u_ring._1058_/Y
connect answer_bit8/B old_bit8_n/Y
move u_ring.u_station.ring_out_data[8]$_DFF_P_/D answer_bit8/Y
