new_flop missing_reference
