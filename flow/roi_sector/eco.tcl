# No ECO has been made to this level yet.
