# Register arrays become flip-flops here, one word each, before synthesis can
# merge words into wider ones. Merged words take names that match no RTL
# register, which leaves the register-by-register comparison with the RTL
# without partners.
yosys proc
yosys memory -nowiden
