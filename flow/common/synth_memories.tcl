# Arrays become registers before synthesis, one word a register, as sign-off's
# reading of the RTL makes them. Left to synthesis, arrays written at constant
# addresses were merged into wide words (x_q[0][20] for x_q[1][2]), so the RTL
# comparison found about half of the registers with no partner.
yosys proc
yosys memory -nowiden
