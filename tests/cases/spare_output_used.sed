# the output of spare00_inv_0 joins the net of the rst_n port
s/^\(    - rst_n ( PIN rst_n )\)/\1 ( spare00_inv_0 Y )/
