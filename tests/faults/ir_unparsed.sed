# A node line cut short, which the map must refuse rather than skip.
# expect: cannot parse
3s/,[^,]*$//
