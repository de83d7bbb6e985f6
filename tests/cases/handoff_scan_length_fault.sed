# Gives chain 17 of the top a tenfold length; the chain check must fail on it
/^chain 17 /s/ flops \([0-9]*\) / flops \10 /
