#!/usr/bin/env python3
"""Check that a split CI runs exactly the steps of another CI target, in the same order.

usage: ci_steps.py MAKEFILE TARGET MAKEFILE TARGET[,TARGET...]

A target's prerequisites form one group of steps, and each recipe line that calls
$(MAKE) forms another (its goals, without options and variable settings). The groups of
the first target must equal, one by one and in order, the groups of the second file's
targets taken in turn. Prints one line and exits 1 on any difference or on a target that
is not found.
"""
import re
import sys


def rule(path, target):
    """Prerequisites and joined recipe lines of a rule, or None when there is none."""
    lines = open(path).read().split("\n")
    joined = []
    for line in lines:
        if joined and joined[-1].endswith("\\"):
            joined[-1] = joined[-1][:-1] + " " + line.strip()
        else:
            joined.append(line)
    for index, line in enumerate(joined):
        match = re.match(r"^([^\s:=#][^:=]*):(?!=)(.*)$", line)
        if not match or target not in match.group(1).split():
            continue
        recipe = []
        for body in joined[index + 1:]:
            if not body.startswith("\t"):
                break
            recipe.append(body.strip())
        return match.group(2).split(), recipe
    return None


def goals(command):
    """Goals of a recipe line that calls $(MAKE)."""
    words = command.split()
    words = words[words.index("$(MAKE)") + 1:]
    found, skip = [], False
    for word in words:
        if skip:
            skip = False
        elif word in ("-j", "-f", "-C"):
            skip = True
        elif word.startswith("-") or "=" in word:
            continue
        else:
            found.append(word)
    return found


def groups(path, targets):
    result = []
    for target in targets:
        found = rule(path, target)
        if found is None:
            raise LookupError(f"no rule for {target} in {path}")
        prerequisites, recipe = found
        if prerequisites:
            result.append(sorted(prerequisites))
        for command in recipe:
            if "$(MAKE)" in command:
                result.append(sorted(goals(command)))
    return result


def main():
    if len(sys.argv) != 5:
        print(__doc__.strip().split("\n")[2])
        return 2
    first_file, first_target, second_file, second_targets = sys.argv[1:]
    try:
        first = groups(first_file, [first_target])
        second = groups(second_file, second_targets.split(","))
    except LookupError as error:
        print(f"FAIL ci steps: {error}")
        return 1
    if not first:
        print(f"FAIL ci steps: {first_target} in {first_file} names no step")
        return 1
    if first != second:
        for index in range(max(len(first), len(second))):
            a = first[index] if index < len(first) else []
            b = second[index] if index < len(second) else []
            if a != b:
                print(f"FAIL ci steps: group {index + 1} differs: {first_target} runs {' '.join(a) or 'nothing'}, "
                      f"{second_targets} run {' '.join(b) or 'nothing'}")
                return 1
    steps = sum(len(group) for group in first)
    print(f"ci steps: {second_targets} run the {steps} steps of {first_target} in its {len(first)} groups, in order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
