+test=errors_saturate
