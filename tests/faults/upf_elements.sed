# The coefficient table, which stays on VDD, put in the switched domain.
# expect: MISS PD_EQ elements
s/-elements {u_eq_core}/-elements {u_eq_core u_eq_coef_table}/
