# Registers whose changed logic the ECO copies whole, without reading nets of the database that random
# patterns found equal
# The read-back multiplexer selects on a 10-bit address under the access strobe, so a net of the release 1.2
# read-back can match a net of the patched one on every pattern and still differ at the new address. The
# sign-off equivalence showed this at u_regs.rdata_q[1] (run eco-01).
u_regs.rdata_q*
u_regs.error_q*
