"""Reference model of Dawlish-PSP."""
