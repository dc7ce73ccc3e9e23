# Power-up fix mapped onto spare cells
# register NAME RTL_REGISTER D=REFERENCE: a spare scan flop on an ungated core_clk leaf
# cell NAME KIND PIN=REFERENCE...: a spare gate of the kind named in the layout settings
# rewire ENDPOINT REFERENCE: a register input that takes a new net
# A reference is new:NAME (a patch cell's output, a flop's QN), pin:INSTANCE/PIN (the net
# that an output drives) or load:INSTANCE/PIN (the net on an input before the patch).

# Bypass the synchronizer in scan mode
# The base's own synchronizer of reg_rst_n in the core clock drives QN, and u_reg_reset's
# mode inverter gives the functional term.
cell synced inv A=pin:u_regs.u_reg_reset_sync.second_stage$_DFF_P_/QN
cell block_pin nand2 A=load:u_reg_reset.u_bypass/A B=load:u_reg_reset.u_sync.first_stage$_DFF_P_/D
cell block_synced nand2 A=pin:u_reg_reset.u_mode_invert/Y B=new:synced

# Gate the access flop
# access_next = ~(block_pin & block_synced) & old_next, the register side out of reset.
cell access_held inv A=load:u_regs.access$_DFF_P_/D
cell access_next aoi21 A1=new:block_pin A2=new:block_synced B=new:access_held
rewire u_regs.access$_DFF_P_/D new:access_next

# Set bit 9 of a read of ID
# The flops drive QN, so address_01 is a0 | a1. hold_next = old_next | (access & read & address 0),
# and bit 9 of every other read value is unchanged.
cell address_01 nand2 A=pin:u_regs.command_address[0]$_DFFE_PP_/QN B=pin:u_regs.command_address[1]$_DFFE_PP_/QN
cell address_23 nand2 A=pin:u_regs.command_address[2]$_DFFE_PP_/QN B=pin:u_regs.command_address[3]$_DFFE_PP_/QN
cell address_45 nand2 A=pin:u_regs.command_address[4]$_DFFE_PP_/QN B=pin:u_regs.command_address[5]$_DFFE_PP_/QN
cell address_low nor2 A=new:address_01 B=new:address_23
cell id_access nor2 A=pin:u_regs.access$_DFF_P_/QN B=new:address_45
cell id_select nand2 A=new:address_low B=new:id_access
cell write_command inv A=pin:u_regs.command_write$_DFFE_PP_/QN
cell hold_held inv A=load:u_regs.read_hold[9]$_DFFE_PP_/D
cell hold_next oai21 A1=new:id_select A2=new:write_command B=new:hold_held
rewire u_regs.read_hold[9]$_DFFE_PP_/D new:hold_next
