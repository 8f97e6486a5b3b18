# Survivor 95: the lock loss term of the state position stuck at 0
221s/(locked_q \&\& !lock_loss)/(locked_q \&\& !1'b0)/
