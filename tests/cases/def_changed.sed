# Put the first placed component ten times further east
0,/ PLACED ( [0-9]* [0-9]* )/s/ PLACED ( \([0-9]*\) \([0-9]*\) )/ PLACED ( \10 \2 )/
