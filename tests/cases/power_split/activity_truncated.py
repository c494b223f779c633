import sys

# half of the pins keep their activity, and the lines that apply it stay
source, target = sys.argv[1:3]
with open(source) as handle:
    lines = handle.readlines()
settings = [line for line in lines if line.startswith("set ")]
rest = [line for line in lines if not line.startswith("set ")]
with open(target, "w") as handle:
    handle.writelines(settings[: len(settings) // 2] + rest)
print(f"kept {len(settings) // 2} of {len(settings)} activity lines")
