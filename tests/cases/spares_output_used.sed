# Let one spare's output drive the reset net
s/^    - rst_n ( PIN rst_n )/& ( spare_g0_inv Y )/
