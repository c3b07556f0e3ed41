# frame window values
# Every port of this array has a constant address, so the stock memory pass
# merges the sixteen entries into two words of 256 bits, and each flip-flop
# then carries a word number and a bit number up to 255 instead of its entry
# and bit. The array is mapped here without widening, so the flip-flops keep
# the RTL's names and the comparison with the RTL pairs the right registers.
memory -nowiden */m:window_value

# operators
# The lane is flattened, but its aggregate operators keep their boundary, so
# that each is mapped for delay on its own.
setattr -mod -set keep_hierarchy 1 wfe_combine* wfe_reduce*
