# Scan restitching settings

# A link into a leaf clocked more than lateness_allowance (ps, mean at FF)
# after the leaf it leaves costs lateness_weight um of wire for each ps
# beyond that.
set lateness_allowance 5
set lateness_weight 2.0
