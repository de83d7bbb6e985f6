# Turns the parity of chain 4 around, inversion count and all; the chain check must fail on it
/^chain 4 /{
s/ inversions \([0-9]*\) parity odd / inversions 1\10 parity even /
t
s/ inversions \([0-9]*\) parity even / inversions 1\11 parity odd /
}
