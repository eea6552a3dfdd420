# Router clean-up pass

# Mend the markers that detailed routing left, and count what stays
set markers [finish_route]
