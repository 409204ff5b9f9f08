import re


def core_box(rows):
    heights = sorted({row[1] for row in rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    return (min(row[0] for row in rows), heights[0],
            max(row[2] for row in rows), heights[-1] + row_height)


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else None


class Checker:
    def __init__(self):
        self.failures = []

    def check(self, condition, good, bad):
        if condition:
            print(f"ok: {good}")
        else:
            print(f"FAIL: {bad}")
            self.failures.append(bad)
