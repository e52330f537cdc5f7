# Keep state registers as written

# Synthesis recoded three state machines (u_cache.state, switch_state, code_state) into 35 one-hot flops
# without RTL names, so sign-off could not match 449 lane registers to the RTL (run R1). The flow's -nofsm
# reaches only the second of its two synthesis passes, and the third run recoded them again. Marking every
# wire fsm_encoding "none" keeps the FSM passes off them in both.
setattr -set fsm_encoding {"none"} w:*
