+test=counter_clear
