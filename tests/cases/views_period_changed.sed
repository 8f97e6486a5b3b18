# Put a 1 in front of the rise constraint of every minimum_period arc
/timing_type : minimum_period;/{
n
n
s/values("/values("1/
}
