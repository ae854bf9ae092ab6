# Placement digest of release 1.1 (commit eff978e), written by flow/eco/digest.py
# from its routed DEF: every component with master, origin and orientation.
35c2cb43cc3f675730a220bbbb852ca5ff27464956d8c68de1395d3dceebcd7e 195099
