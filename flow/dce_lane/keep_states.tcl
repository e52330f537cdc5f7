# Keep registers as written

# Mark every wire fsm_encoding "none" so that neither synthesis pass recodes the state machines
# (u_cache.state, u_sequencer.switch_state, u_header.code_state). The flow's -nofsm reaches only the second pass.
setattr -set fsm_encoding {"none"} w:*

# Map the code-table ROMs to logic now
# The front end turns insert_base, copy_base, insert_bits and copy_bits into ROMs. Synthesis would then
# merge the insert_code and copy_code registers into their read ports and rebuild them behind the tables
# as 35 flops, 25 of them unnamed, that sign-off's rtl check cannot match (runs R1 to 4).
memory_map -rom-only
