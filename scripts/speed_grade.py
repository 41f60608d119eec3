# Speed grades

# Clock periods of each grade in ps, as constraints/func.sdc sets them
PERIODS_PS = {
    1400: {"core_clk": 714.0, "adc_a_clk": 1428.0, "adc_b_clk": 1428.0},
    1500: {"core_clk": 666.0, "adc_a_clk": 1333.0, "adc_b_clk": 1333.0},
}
TOLERANCE_PS = 0.5


# Find the grade of measured periods (clock name to ps), or None
def grade_of(periods):
    for grade, expected in PERIODS_PS.items():
        if all(clock in periods and abs(periods[clock] - period) <= TOLERANCE_PS
               for clock, period in expected.items()):
            return grade
    return None


def describe(grade):
    periods = PERIODS_PS[grade]
    return (f"the {grade / 1000:.2f} GHz grade, with core_clk at {periods['core_clk']:,.0f} ps and the ADC "
            f"clocks at {periods['adc_a_clk']:,.0f} ps")


def name(grade):
    return f"{grade / 1000:.2f} GHz"
