# Register arrays become flip-flops here, one word each. Left to synthesis,
# they are inferred as memories whose words are merged into wider ones, and
# those flip-flops match no RTL register.
yosys proc
yosys memory_collect
yosys memory_map
