# the stock pass repairs to the rule's limit; this one leaves 30% in hand
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
