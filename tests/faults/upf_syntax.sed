# A command the check does not know, which must stop it rather than be skipped.
# expect: unknown or unsupported command set_retention
/^create_pst/i set_retention ret_eq -domain PD_EQ
