# rxa_top ECO

# The top has no ECO yet. An ECO goes here as edits on the routed
# database, which make rebuilds from the frozen scripts first.
