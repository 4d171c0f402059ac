# Release 1.3 settings of the top level, over those of release 1.0
