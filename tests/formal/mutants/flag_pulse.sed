s/^      aged_next\[bank\] = age_run\[bank\] & (aged_q\[bank\] | (age_q\[4\*bank +: 4\] == AGE_LAST));$/      aged_next[bank] = age_run[bank] \& (age_q[4*bank +: 4] == AGE_LAST);/
