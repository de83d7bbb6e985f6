# Puts two spare flops on the chains and leaves a flop that is no spare off them, at both levels; the
# chain check must fail on each
/^off_chains /{
s/ spares_on_chains 0 / spares_on_chains 2 /
s/ other_flops 0$/ other_flops 1/
}
