# the 1.3 GHz product: ECO 2's function (the counter clears and ID of
# revision B) on top of the grade's, laid out from synthesis with the grade's
# settings
NEW_LAYOUT := 1
