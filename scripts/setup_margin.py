#!/usr/bin/env python3
"""Optimism of a stage's setup estimate against sign-off's extraction.

Reads two JSON path reports of flow/setup_paths.tcl, one per endpoint: the
stage's (its database and parasitics) and sign-off's (the final database with
sign-off's SPEF). For the endpoints that both time, among the COUNT worst by
sign-off's slack, it gives the estimate's slack less sign-off's: positive
where the estimate is optimistic. The setup margin that a repair at that
stage needs is the optimism it must cover. Times in ps. A report that can't
be read, or too few common endpoints, fails.
"""
import argparse
import json
import sys


def load(path):
    text = open(path).read()
    checks = json.loads(text[text.index("{"):])["checks"]
    slacks = {}
    for check in checks:
        end = check["endpoint"]
        slack = float(check["slack"]) * 1e12
        if end not in slacks or slack < slacks[end]:
            slacks[end] = slack
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, int(round(share * (len(ordered) - 1)))))
    return ordered[index]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("stage", help="JSON report of the stage's estimate")
    parser.add_argument("signoff", help="JSON report on sign-off's extraction")
    parser.add_argument("--count", type=int, default=1000, help="worst sign-off endpoints to compare")
    parser.add_argument("--name", default="stage")
    args = parser.parse_args()
    try:
        stage = load(args.stage)
        signoff = load(args.signoff)
    except (OSError, ValueError, KeyError) as error:
        print("setup_margin: FAIL a report can't be read: %s" % error)
        return 1
    worst = sorted(signoff, key=signoff.get)[: args.count]
    common = [end for end in worst if end in stage]
    if len(common) < min(100, len(worst)):
        print("setup_margin: FAIL only %d of the %d worst sign-off endpoints are in %s" % (len(common), len(worst), args.stage))
        return 1
    optimism = [stage[end] - signoff[end] for end in common]
    print("%s: %d of the %d worst sign-off endpoints (sign-off slack %.1f to %.1f ps)" % (
        args.name, len(common), len(worst), signoff[worst[0]], signoff[worst[-1]]))
    print("  estimate less sign-off (ps): mean %.1f, median %.1f, 90th %.1f, 99th %.1f, 99.9th %.1f, max %.1f" % (
        sum(optimism) / len(optimism), percentile(optimism, 0.5), percentile(optimism, 0.9),
        percentile(optimism, 0.99), percentile(optimism, 0.999), max(optimism)))
    top = sorted(common, key=lambda end: stage[end] - signoff[end], reverse=True)[:5]
    for end in top:
        print("  %-70s estimate %7.1f sign-off %7.1f" % (end[:70], stage[end], signoff[end]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
