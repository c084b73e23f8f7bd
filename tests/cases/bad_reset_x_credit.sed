/owed_q <= WIDTH'(CREDITS);/d
