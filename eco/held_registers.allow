# SURVIVOR LIST
u_list.g_bank[*].payload_q[*]*  Each entry takes itself, an upper neighbour or a candidate in every insert cycle. That choice is the one-cycle insert, which sets the clock.
u_list.g_bank[*].valid_q[*]*  Valid bit of the same choice among an entry, its upper neighbours and the candidates.

# STEP SEQUENCER
u_sequencer.g_ctx_slot[*].g_ctx[*].step_count[*]*  Loads the step after the selected context's step. The check sees the context select apart from the adder's carry, so the copy of the register's own step looks held.
u_sequencer.last_slot*  Round robin: a period starts in the other slot when that slot is ready, else in the same slot again.
u_sequencer.query[*]*  Copy of the descriptor at the next write pointer, reloaded every cycle. Its own slot and row reach the select of that copy only through the start check, by way of the traceback's conflict compare.

# REGISTER BLOCK
u_registers.bases[*]*  Adds the base count of each output beat, which can be zero.

# DROP FLAGS OF RELEASE 1.1
# The flags are spare flops on the score loader's open-step gate, which opens at
# a core reset and at every opening beat. A flag is set only when its slot drops
# a step, so in the other opening cycles it takes its own value again. A gate of
# its own would need a clock gate cell, which the spares do not have.
spare_20_flop  Drop flag of slot 0 (STATUS bit 6): sticky, set by a dropped step of slot 0, cleared by core reset, on the open-step gate.
spare_19_flop  Drop flag of slot 1 (STATUS bit 7): sticky, set by a dropped step of slot 1, cleared by core reset, on the open-step gate.
