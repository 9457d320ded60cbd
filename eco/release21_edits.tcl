# Release 2.1: the resume flag, and revision 2

# Revision 1 to 2
# Bit 0 goes low and bit 1 goes high. Each net is taken over by the tie cell of the other value beside
# its own, whose output is left open.
drive [pin_net {u_ring_node.u_revision.g_bit[0].g_high.u_tie} H] spare_revision_0 L
drive [pin_net {u_ring_node.u_revision.g_bit[1].g_low.u_tie} L] spare_revision_1 H

# Release 2.0's nets that the fix reads
# Synthesis keeps each register's value in true form and gives only QN, so a register's QN net carries
# its inverse. The decoded signals are taken from the gates that make the next state of the neighbouring
# registers in release 2.0's netlist, and the names below say what each carries.
set control_write_n   _27781_   ;# !control_write, ring reset included (NAND3, control_halt's enable)
set frame_halt        net9802   ;# frame_data[2] behind its hold buffer
set control_halt_n    [pin_net [register u_ring_node.control_halt] QN]
set launch            _29373_   ;# cfg_launch (AOI221)
set hold_word         _29375_   ;# !cfg_launch & !ring_reset (NOR2, cfg_word's hold)
set transfer          _29364_   ;# cfg_transfer (INV, cfg_capture's select)
set transfer_n        _29363_   ;# !cfg_transfer (XNOR of request and acknowledge)
set apply_n           [pin_net [register u_ring_node.u_core_side.cfg_apply] QN]
set violation         net7863   ;# ev_valid & ev_class != 0 (AOI31)
set halted_next       [pin_net [register u_ring_node.u_core_side.core_halted] D]

# Ring side: resume_waiting and cfg_word[4]
# resume_waiting = halt_falling | resume_waiting & hold_word, where halt_falling = control_write &
# control_halt & !frame_data[2], and cfg_word[4] = cfg_launch & resume_waiting | hold_word & cfg_word[4].
# The inverted launch terms of release 2.0 come from small inverters that already sit at their slew limit,
# so the fix makes its own from the true ones.
# Each spare is connected as soon as it is taken, so that the next search no longer finds it free.
set resume_waiting [free_spare SDFHx1 [register u_ring_node.control_halt]]
untie $resume_waiting D [new_net eco21_resume_waiting_next]
set word_resume [free_spare SDFHx1 [register {u_ring_node.cfg_word[3]}]]
untie $word_resume D [new_net eco21_word_resume_next]
set resume_waiting_n [pin_net $resume_waiting QN]
set word_resume_n [pin_net $word_resume QN]

set halt_kept [free_spare NOR2xp33 [register u_ring_node.control_halt]]
untie $halt_kept A $control_halt_n
untie $halt_kept B $frame_halt
reconnect $halt_kept Y [new_net eco21_halt_kept]

set halt_kept_inverter [free_spare INVx1 $halt_kept]
untie $halt_kept_inverter A eco21_halt_kept
reconnect $halt_kept_inverter Y [new_net eco21_halt_kept_n]

set launch_or_reset [free_spare INVx1 $halt_kept]
untie $launch_or_reset A $hold_word
reconnect $launch_or_reset Y [new_net eco21_launch_or_reset]

set resume_waiting_mux [free_spare OAI22xp5 $resume_waiting]
untie $resume_waiting_mux A1 $control_write_n
untie $resume_waiting_mux A2 eco21_halt_kept_n
untie $resume_waiting_mux B1 eco21_launch_or_reset
untie $resume_waiting_mux B2 $resume_waiting_n
reconnect $resume_waiting_mux Y eco21_resume_waiting_next

set resume_waiting_inverter [free_spare INVx1 $word_resume]
untie $resume_waiting_inverter A $resume_waiting_n
reconnect $resume_waiting_inverter Y [new_net eco21_resume_waiting]

set word_resume_inverter [free_spare INVx1 $word_resume]
untie $word_resume_inverter A $word_resume_n
reconnect $word_resume_inverter Y [new_net eco21_word_resume]

set word_resume_mux [free_spare AO22x1 $word_resume]
untie $word_resume_mux A1 $launch
untie $word_resume_mux A2 eco21_resume_waiting
untie $word_resume_mux B1 $hold_word
untie $word_resume_mux B2 eco21_word_resume
reconnect $word_resume_mux Y eco21_word_resume_next

# Core side: cfg_capture[4] and cfg_resume
# cfg_capture[4] takes cfg_word[4] in a transfer cycle and holds otherwise. Both select terms are at hand,
# so the mux is one AOI22 on the inverted data.
set capture_resume [free_spare SDFHx1 [register {u_ring_node.u_core_side.cfg_capture[3]}]]
untie $capture_resume D [new_net eco21_capture_resume_next]
set resume [free_spare SDFHx1 [register u_ring_node.u_core_side.cfg_apply]]
untie $resume D [new_net eco21_resume_next]
set capture_resume_n [pin_net $capture_resume QN]
set resume_n [pin_net $resume QN]

set capture_resume_mux [free_spare AOI22xp5 $capture_resume]
untie $capture_resume_mux A1 $transfer
untie $capture_resume_mux A2 $word_resume_n
untie $capture_resume_mux B1 $transfer_n
untie $capture_resume_mux B2 $capture_resume_n
reconnect $capture_resume_mux Y eco21_capture_resume_next

set resume_gate [free_spare NOR2xp33 $resume]
untie $resume_gate A $apply_n
untie $resume_gate B $capture_resume_n
reconnect $resume_gate Y eco21_resume_next

# Core side: the halted state
# core_halted's next state becomes the old one and (violation | !cfg_resume), which is cfg_halt & !clear &
# (core_halted & !cfg_resume | violation). The gate goes next to the old next-state logic, which lies in
# the pipeline control 48 um south of the register, so the long wire stays on one driver.
set halted_gate [free_spare OA21x2 [lindex [driver $halted_next] 0]]
untie $halted_gate A1 $violation
untie $halted_gate A2 $resume_n
untie $halted_gate B $halted_next
reconnect $halted_gate Y [new_net eco21_halted_next]
move_pin [register u_ring_node.u_core_side.core_halted] D eco21_halted_next
