# The router's repairs also cure nets that neighbours could throw (resets, inputs of
# blocks, wires over hardened blocks), which no limit asks for. On the top's global
# routes that took 43,337 buffers in 37,097 nets (RSZ-9972), so the cures are off; the
# setting is kept in the database for the later steps.
set_signoff_parts -noise_cures 0
