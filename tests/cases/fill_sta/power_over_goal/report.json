{"figures": {"power_mw": 81.9, "period_ns": 8.68}}
