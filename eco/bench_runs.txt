+test=counter_clear
+test=replacement
