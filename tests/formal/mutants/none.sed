# control copy, nothing changed
