# Isolation sense opposite to the clamps' enable in the RTL.
# expect: MISS iso_eq_outputs -isolation_sense low
s/-isolation_sense high/-isolation_sense low/
