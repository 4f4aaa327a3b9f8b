# The 1.1 GHz speed grade (release 1.4): the word period in ps, read ahead of func.sdc,
# which takes every other constraint from it. The servo and event port budgets stay at
# 450 and 500 ps of the shorter period, and each crossing is bounded to one word period.
set word_period 909
