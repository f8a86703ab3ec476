def verdict(label, failures):
    for failure in failures:
        print("FAIL: %s: %s" % (label, failure))
    print("views: %s: %s" % (label, "%d failures" % len(failures) if failures else "passed"))
    return 1 if failures else 0
