# Release 1.3's single-shot trigger as spare cells on release 1.2's layout.
#
# Each [[cell]] is one function of the patch: a spare of the given kind, with
# its pins on existing nets of release 1.2 (by name, or as INSTANCE/PIN for the
# net on that pin) or on new nets (by the name of the cell that drives them).
# "loads" moves pins of release 1.2 from a tapped net to the cell's output.
# The cells are listed by the slack of their paths, least first, and map.py
# takes a spare for each in that order.
#
# Nets of release 1.2 that the patch taps (the ECO record gives their slack)
#   cfg_regs._0630_    address == 0x00 (control)
#   cfg_regs._0959_    address != 0x00
#   cfg_regs._0628_    address == 0x10 (status)
#   cfg_regs._0281_    write_pending
#   cfg_regs._0838_    data[7] and not core reset
#   cfg_regs._0398_    core reset
#   eco_limit._1518_   not (strobe and not core reset)
#   limit._0318_       not trigger_e9 (the flop's QN)

# READ PATH
# Bit 7 of the read value gets single at the control address and single and
# armed at the status address, ahead of the response register's enable.
[[cell]]
name = "read_bit7"
kind = "ao21x1"
pins = { A1 = "single", A2 = "read_select7", B = "eco_cfg_regs._1666_/A2" }
loads = ["eco_cfg_regs._1666_/A2", "eco_cfg_regs._1666_/A3"]

[[cell]]
name = "read_select7"
kind = "ao21x1"
pins = { A1 = "cfg_regs._0628_", A2 = "armed", B = "cfg_regs._0630_" }

# SUPPRESSION
# The trigger of stage E9 is held low while single is 1 and the block is not
# armed, so the strobe, the output registers and the holdoff all see the
# record as not triggering. The scan path from trigger_e9 stays as it was.
[[cell]]
name = "trigger_gate"
kind = "ao21x1"
pins = { A1 = "single", A2 = "armed_n", B = "limit._0318_" }
loads = ["eco_limit._2978_/C", "eco_limit._2979_/A1", "eco_limit._3241_/B"]

# ARMED STATE
# next = not reset and (arm write or (armed and not (single and strobe)))
[[cell]]
name = "armed_next"
kind = "oa21x2"
pins = { A1 = "arm_write", A2 = "armed_keep", B = "@reset_n" }

[[cell]]
name = "armed_keep"
kind = "oa21x2"
pins = { A1 = "single_n", A2 = "eco_limit._1518_", B = "armed" }

[[cell]]
name = "arm_write"
kind = "nor2x1"
pins = { A = "arm_write_n", B = "cfg_regs.data[10]$_DFFE_PP_/QN" }

[[cell]]
name = "arm_write_n"
kind = "nand2x1"
pins = { A = "cfg_regs._0630_", B = "cfg_regs._0281_" }

[[cell]]
name = "armed_n"
kind = "sdfhx1"
pins = { D = "armed_next", CLK = "@clock:core_clk" }

[[cell]]
name = "armed"
kind = "invx2"
pins = { A = "armed_n" }

# SINGLE
# On the configuration registers' gated clock, like trig_enable:
# next = control write ? data[7] : single, and 0 at core reset
[[cell]]
name = "single_next"
kind = "ao22x1"
pins = { A1 = "cfg_regs._0630_", A2 = "cfg_regs._0838_", B1 = "cfg_regs._0959_", B2 = "single_hold" }

[[cell]]
name = "single_hold"
kind = "nor2x1"
pins = { A = "single_n", B = "cfg_regs._0398_" }

[[cell]]
name = "single_n"
kind = "sdfhx1"
pins = { D = "single_next", CLK = "@clock:cfg_regs__0280_" }

[[cell]]
name = "single"
kind = "invx2"
pins = { A = "single_n" }

# CHOICES BY DISTANCE
# @reset_n is the nearest of the buffered not-reset nets, @clock:NAME the
# nearest leaf net of that clock. A flop joins the scan chain ahead of the
# nearest core_clk chain flop, and takes its scan input and scan enable.
[choices]
reset_n = ["net1469", "net1470", "net1471", "net1472", "net1473", "net1474"]
