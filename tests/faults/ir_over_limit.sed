# One node 8 mV below the supply, over the lane's 6 mV.
# expect: MISS VDD: worst drop 8.000 mV
3s/,[^,]*$/,1.192000/
